`timescale 1ns / 1ps

module drain_enable_tb;

  import b12_checks_pkg::*;

  // a fall's offset counts edges from the one that would show the vector's first beat undisturbed; the
  // edge of the fall is taken from the drain-enable checker's count, since the pins cannot show it
  localparam int MAX_ROUNDS   = 600;   // clearing rounds at most, before the coverage gap is reported
  localparam int MIN_ROUNDS   = 160;   // clearing rounds at least
  localparam int MIN_PER_PAIR = 8;     // rounds for each write kind x dr_ready mode at least
  localparam int OFFSET_LOW      = -3;    // first offset swept, 3 edges before the first beat's edge
  localparam int OFFSET_BIAS     = 8;     // index of offset 0 in the coverage bins
  localparam int REPORTED     = 10;
  localparam int WAIT_LIMIT   = 4000;  // core cycles for any one wait

  // modes of dr_ready around the write; AFTER is the mode once the enable is back
  localparam int HIGH = 0, LOW = 1, TOGGLE = 2, RANDOM = 3, AFTER = 4;
  localparam string MODE_NAME [4] = '{"high", "low", "toggle", "random"};
  localparam logic [31:0] KIND_VALUE [2] = '{32'h3, 32'h0};
  localparam string KIND_NAME [2] = '{"0x3", "0x0"};

  // ports
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  logic lr_valid = 1'b0;
  logic [6:0] lr_line_id = '0;
  logic [511:0] lr_data = '0;
  logic lr_idle = 1'b1;
  wire lr_ready;
  logic el_valid = 1'b0;
  logic [6:0] el_line_id = '0;
  logic [2:0] el_vector_id = '0;
  logic el_last = 1'b0;
  logic [15:0] el_rec_valid = '0;
  logic [127:0] el_rec_index = '0;
  logic [63:0] el_rec_offset = '0;
  logic [15:0] el_rec_size = '0;
  wire el_ready;
  wire dr_valid;
  wire [1023:0] dr_data;
  wire [15:0] dr_elem_valid;
  wire [2:0] dr_vector_id;
  wire [3:0] dr_group;
  logic dr_ready = 1'b1;
  wire lf_valid;
  wire [6:0] lf_line_id;
  wire vd_valid;
  wire [2:0] vd_vector_id;
  logic ahb_hsel = 1'b0;
  logic [31:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'b010;
  logic [2:0] ahb_hburst = '0;
  logic [3:0] ahb_hprot = 4'b0011;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hready;
  wire ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire ahb_hresp;

  choshi_grc dut (
    .clk, .rst_n, .hclk, .hresetn, .scan_en, .test_mode, .scan_in, .scan_out,
    .lr_valid, .lr_line_id, .lr_data, .lr_idle, .lr_ready,
    .el_valid, .el_line_id, .el_vector_id, .el_last, .el_rec_valid, .el_rec_index,
    .el_rec_offset, .el_rec_size, .el_ready,
    .dr_valid, .dr_data, .dr_elem_valid, .dr_vector_id, .dr_group, .dr_ready,
    .lf_valid, .lf_line_id, .vd_valid, .vd_vector_id,
    .ahb_hsel, .ahb_haddr, .ahb_htrans, .ahb_hwrite, .ahb_hsize, .ahb_hburst, .ahb_hprot,
    .ahb_hwdata, .ahb_hready, .ahb_hreadyout, .ahb_hrdata, .ahb_hresp
  );

  b12_binds binds ();

  // clk at 0.909 ns (+period_ns is read and ignored), hclk at 2.5 ns with its own phase
  initial begin
    forever begin
      #0.455 clk = 1'b1;
      #0.454 clk = 1'b0;
    end
  end

  initial begin
    #0.3;
    forever #1.25 hclk = ~hclk;
  end

  // single-slave fabric: HREADY follows HREADYOUT only in a data phase
  logic data_phase = 1'b0;
  assign ahb_hready = data_phase ? ahb_hreadyout : 1'b1;

  longint edge_number = 0;  // rising clk edges so far; at a falling edge, the number of the edge just passed
  always @(posedge clk) edge_number = edge_number + 1;

  // bench state
  int    seed = 1;
  real   period_arg;
  int    banks = 16;
  int    rows = 16;
  int    capacity = 8;
  int    span = 15;            // edges from a vector's first beat to its last with dr_ready high
  int    offset_high;             // last offset swept
  int    mismatches = 0;
  string verdict = "";
  bit    finished = 1'b0;

  class vector_record;
    int          id;
    int          serial;
    bit [15:0]   mask [16];
    logic [63:0] value [256];
    bit          listed [256];
    int          line_ids [$];
    logic [511:0] line_words [$];
    int          final_index;
    longint      final_edge = -1;
    longint      first_beat_edge = -1;
    int          groups_taken = 0;
    int          elements = 0;
  endclass

  vector_record  prepared [$];         // vectors whose lists and all lines but the final one were sent
  vector_record  complete [$];         // vectors whose final line was taken, in completion order
  bit    vector_busy [8];
  bit    line_busy [128];
  int    line_fifo [$];        // lines taken and not yet credited, in acceptance order
  longint line_taken_at [$];
  bit    line_port_locked = 1'b0;
  bit    stop_preparing = 1'b0;
  bit    preparer_done = 1'b0;
  int    vector_serial = 0;

  // drain-side monitor state
  int          ready_mode = AFTER;
  bit          toggle_state = 1'b0;
  bit          previous_valid = 1'b0;
  bit          previous_ready = 1'b0;
  logic [1023:0] previous_data;
  logic [15:0] previous_elem_valid;
  logic [2:0]  previous_vector;
  logic [3:0]  previous_group;
  longint      vd_expected_edge = -1;
  int          vd_expected_id;
  longint      seen_falls = 0;
  longint      bench_falls = 0;
  longint      last_fall_edge = -1;
  bit          bench_disabled = 1'b0;  // from a detected fall until the re-enabling write is issued
  bit          ports_disabled = 1'b0;  // from a 0x0 write's issue until 0x7 is done

  // counts
  int     rounds [2][4];
  int     coverage [2][4][64];     // offset + OFFSET_BIAS
  longint clearing_writes = 0;
  int     repeat_writes = 0;         // a second write of the other clearing value while disabled
  longint half_loaded_by_kind [2];
  longint beat_held_by_kind [2];
  longint beats_taken = 0;
  longint beats_held_checked = 0;
  int     vectors_drained = 0;
  int     vectors_completed = 0;
  int     lists_sent = 0;
  int     lines_sent = 0;
  int     line_credits = 0;
  longint list_stall_cycles = 0;
  longint line_stall_cycles = 0;
  longint disabled_ready_low = 0;
  int     first_beat_latency = -1;
  int     latency_mismatches = 0;
  int     latency_checked = 0;
  int     latency_sum = 0;
  int     latency_count = 0;
  int     latency_min = 1000;
  int     latency_max = -1;
  int     falls_before_first = 0;
  int     falls_during = 0;
  int     falls_after_last = 0;
  int     line_latency_max = 0;

  function automatic void bench_fail(string message);
    mismatches++;
    if (mismatches <= REPORTED)
      $display("BENCH FAIL: %s (at %0.3f ns, edge %0d)", message, $realtime, edge_number);
  endfunction

  function automatic int random_below(int n);
    return (n <= 1) ? 0 : int'($urandom % n);
  endfunction

  // AHB: one transfer, from a falling hclk edge; returns at a falling hclk edge
  task automatic ahb_access(input bit write, input logic [31:0] address, input logic [31:0] value,
                            output logic [31:0] read_value);
    int waits;
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = value;
    data_phase = 1'b1;
    waits = 0;
    forever begin
      @(posedge hclk);
      if (ahb_hreadyout === 1'b1) break;
      if (++waits > 64) begin
        bench_fail($sformatf("AHB %s of 0x%02h never completed", write ? "write" : "read", address));
        break;
      end
    end
    read_value = ahb_hrdata;
    if (ahb_hresp !== 1'b0)
      bench_fail($sformatf("AHB %s of 0x%02h answered with hresp %b", write ? "write" : "read", address, ahb_hresp));
    @(negedge hclk);
    data_phase = 1'b0;
  endtask

  task automatic ahb_write(input logic [31:0] address, input logic [31:0] value);
    logic [31:0] unused;
    ahb_access(1'b1, address, value, unused);
  endtask

  task automatic ahb_read(input logic [31:0] address, output logic [31:0] value);
    ahb_access(1'b0, address, 32'h0, value);
  endtask

  // line and list ports, called and returning at a falling clk edge

  task automatic stuck(string what);
    bench_fail($sformatf("stuck: %s for %0d cycles", what, WAIT_LIMIT));
    finish_run();
  endtask

  // returns the rising edge that took the line
  task automatic send_line(input int id, input logic [511:0] words, output longint taken_edge);
    int waits = 0;
    lr_valid = 1'b1;
    lr_line_id = 7'(id);
    lr_data = words;
    while (lr_ready !== 1'b1) begin
      if (ports_disabled) line_stall_cycles++;
      @(negedge clk);
      if (++waits > WAIT_LIMIT) stuck("line port");
    end
    taken_edge = edge_number + 1;
    @(negedge clk);
    lr_valid = 1'b0;
    lr_data = '0;
    line_fifo.push_back(id);
    line_taken_at.push_back(taken_edge);
    lines_sent++;
  endtask

  task automatic send_list(input int line_id, input int vector_id, input bit last, input logic [15:0] rec_valid,
                           input logic [127:0] rec_index, input logic [63:0] rec_offset,
                           input logic [15:0] rec_size);
    int waits = 0;
    el_valid = 1'b1;
    el_line_id = 7'(line_id);
    el_vector_id = 3'(vector_id);
    el_last = last;
    el_rec_valid = rec_valid;
    el_rec_index = rec_index;
    el_rec_offset = rec_offset;
    el_rec_size = rec_size;
    while (el_ready !== 1'b1) begin
      if (ports_disabled) list_stall_cycles++;
      @(negedge clk);
      if (++waits > WAIT_LIMIT) stuck("list port");
    end
    @(negedge clk);
    el_valid = 1'b0;
    el_rec_valid = '0;
    lists_sent++;
  endtask

  task automatic lock_line_port();
    int waits = 0;
    while (line_port_locked) begin
      @(negedge clk);
      if (++waits > WAIT_LIMIT) stuck("line port lock");
    end
    line_port_locked = 1'b1;
  endtask

  // the preparer: builds a vector, sends its lists and every line but the final one
  task automatic prepare_vector(output vector_record v);
    int waits = 0;
    int free_ids [$];
    int line_count;
    v = new();
    v.serial = vector_serial++;
    for (int g = 0; g < 16; g++) v.mask[g] = '0;
    for (int e = 0; e < 256; e++) begin
      v.value[e] = '0;
      v.listed[e] = 1'b0;
    end
    // a free vector ID below the capacity
    forever begin
      free_ids.delete();
      for (int id = 0; id < capacity; id++) if (!vector_busy[id]) free_ids.push_back(id);
      if (free_ids.size() > 0) break;
      @(negedge clk);
      if (++waits > WAIT_LIMIT) stuck("no free vector ID");
    end
    v.id = free_ids[random_below(free_ids.size())];
    vector_busy[v.id] = 1'b1;

    line_count = 1 + random_below(3);
    for (int l = 0; l < line_count; l++) begin
      int id;
      logic [511:0] words;
      int free_lines [$];
      waits = 0;
      forever begin
        free_lines.delete();
        for (int i = 0; i < 128; i++) if (!line_busy[i]) free_lines.push_back(i);
        if (free_lines.size() > 0) break;
        @(negedge clk);
        if (++waits > WAIT_LIMIT) stuck("no free line ID");
      end
      id = free_lines[random_below(free_lines.size())];
      line_busy[id] = 1'b1;
      for (int w = 0; w < 16; w++) words[32 * w +: 32] = $urandom;
      v.line_ids.push_back(id);
      v.line_words.push_back(words);
    end
    v.final_index = random_below(line_count);

    // lists: records in distinct banks within each list, no element twice in the vector
    for (int l = 0; l < line_count; l++) begin
      logic [15:0] rec_valid = '0;
      logic [127:0] rec_index = '0;
      logic [63:0] rec_offset = '0;
      logic [15:0] rec_size = '0;
      int bank_order [$];
      int slot_order [$];
      int wanted;
      int placed = 0;
      for (int b = 0; b < banks; b++) bank_order.push_back(b);
      bank_order.shuffle();
      for (int s = 0; s < 16; s++) slot_order.push_back(s);
      slot_order.shuffle();
      wanted = 2 + random_below(banks - 1);
      foreach (bank_order[i]) begin
        int b = bank_order[i];
        int choices [$];
        int element;
        int offset;
        bit size;
        logic [63:0] value;
        if (placed == wanted) break;
        for (int e = b; e < 256; e += banks) if (!v.listed[e]) choices.push_back(e);
        if (choices.size() == 0) continue;
        element = choices[random_below(choices.size())];
        offset = random_below(16);
        size = (offset < 15) ? 1'(random_below(2)) : 1'b0;
        value[31:0] = v.line_words[l][32 * offset +: 32];
        value[63:32] = size ? v.line_words[l][32 * (offset + 1) +: 32] : 32'h0;
        v.value[element] = value;
        v.listed[element] = 1'b1;
        v.mask[element / 16][element % 16] = 1'b1;
        v.elements++;
        rec_valid[slot_order[placed]] = 1'b1;
        rec_index[8 * slot_order[placed] +: 8] = 8'(element);
        rec_offset[4 * slot_order[placed] +: 4] = 4'(offset);
        rec_size[slot_order[placed]] = size;
        placed++;
      end
      repeat (random_below(6)) @(negedge clk);
      send_list(v.line_ids[l], v.id, l == line_count - 1, rec_valid, rec_index, rec_offset, rec_size);
    end

    // every line but the final one
    for (int l = 0; l < line_count; l++) begin
      longint unused_edge;
      if (l == v.final_index) continue;
      repeat (random_below(8)) @(negedge clk);
      lock_line_port();
      send_line(v.line_ids[l], v.line_words[l], unused_edge);
      line_port_locked = 1'b0;
    end
  endtask

  task automatic preparer();
    int waits;
    while (!stop_preparing) begin
      vector_record v;
      prepare_vector(v);
      prepared.push_back(v);
      waits = 0;
      while (prepared.size() >= 1 && !stop_preparing) begin
        @(negedge clk);
        if (++waits > 50 * WAIT_LIMIT) stuck("preparer waiting for the rounds");
      end
      repeat (random_below(12)) @(negedge clk);
    end
    preparer_done = 1'b1;
  endtask

  // the drain-side monitor and the dr_ready driver, one step at each falling clk edge
  function automatic bit next_ready();
    case (ready_mode)
      HIGH:    return 1'b1;
      LOW:     return 1'b0;
      TOGGLE:  begin toggle_state = ~toggle_state; return toggle_state; end
      RANDOM:  return 1'(random_below(2));
      default: return random_below(4) != 0;
    endcase
  endfunction

  function automatic void check_beat();
    vector_record v;
    int group;
    if (complete.size() == 0) begin
      bench_fail($sformatf("beat of vector %0d group %0d while no vector is complete", dr_vector_id, dr_group));
      return;
    end
    v = complete[0];
    if (edge_number <= v.final_edge + 5)
      bench_fail($sformatf("beat of vector %0d at edge %0d, before its final line (taken at edge %0d) can have been written",
                           v.id, edge_number, v.final_edge));
    if ($isunknown({dr_vector_id, dr_group, dr_elem_valid})) begin
      bench_fail($sformatf("beat with unknown vector %b, group %b or elem_valid %b", dr_vector_id, dr_group, dr_elem_valid));
      return;
    end
    if (int'(dr_vector_id) != v.id)
      bench_fail($sformatf("beat of vector %0d group %0d, expected vector %0d group %0d", dr_vector_id, dr_group,
                           v.id, v.groups_taken));
    group = v.groups_taken;
    if (int'(dr_group) != group)
      bench_fail($sformatf("vector %0d: beat of group %0d, expected group %0d", v.id, dr_group, group));
    if (group == 0 && v.first_beat_edge < 0) v.first_beat_edge = edge_number;
    if (dr_elem_valid !== v.mask[group])
      bench_fail($sformatf("vector %0d group %0d: dr_elem_valid %04h, expected %04h", v.id, group, dr_elem_valid,
                           v.mask[group]));
    for (int d = 0; d < 16; d++) begin
      if (v.mask[group][d] && dr_data[64 * d +: 64] !== v.value[16 * group + d])
        bench_fail($sformatf("vector %0d group %0d lane %0d: dr_data %016h, expected %016h", v.id, group, d,
                             dr_data[64 * d +: 64], v.value[16 * group + d]));
    end
  endfunction

  task automatic monitor();
    forever begin
      bit v_now;
      bit new_beat;
      bit r;
      @(negedge clk);

      // the checker counts a fall at the first edge that the cleared enable acts on
      if (enable_falls != seen_falls) begin
        if (enable_falls != seen_falls + 1)
          bench_fail($sformatf("the drain enable fell %0d times at one edge", enable_falls - seen_falls));
        seen_falls = enable_falls;
        bench_falls++;
        last_fall_edge = edge_number;
        bench_disabled = 1'b1;
      end

      if ($isunknown(dr_valid)) bench_fail("dr_valid unknown");
      v_now = (dr_valid === 1'b1);

      // a beat not taken keeps its pins
      if (previous_valid && !previous_ready) begin
        beats_held_checked++;
        if (!v_now)
          bench_fail($sformatf("held beat of vector %0d group %0d dropped without being taken", previous_vector, previous_group));
        else if (dr_data !== previous_data || dr_elem_valid !== previous_elem_valid || dr_vector_id !== previous_vector
                 || dr_group !== previous_group)
          bench_fail($sformatf("held beat of vector %0d group %0d changed while dr_ready was low", previous_vector,
                               previous_group));
      end
      new_beat = v_now && !(previous_valid && !previous_ready);
      if (new_beat) begin
        if (bench_disabled)
          bench_fail($sformatf("new beat of vector %0d group %0d with the drain enable cleared since edge %0d",
                               dr_vector_id, dr_group, last_fall_edge));
        check_beat();
      end

      // credits: vd_valid in the cycle after the edge that takes group 15
      if (vd_valid === 1'b1) begin
        if (vd_expected_edge != edge_number)
          bench_fail($sformatf("vd_valid for vector %0d without group 15 taken at the edge before", vd_vector_id));
        else if (int'(vd_vector_id) != vd_expected_id)
          bench_fail($sformatf("vd_valid for vector %0d, expected %0d", vd_vector_id, vd_expected_id));
        vector_busy[vd_vector_id] = 1'b0;
        vd_expected_edge = -1;
      end else if (vd_valid !== 1'b0) begin
        bench_fail("vd_valid unknown");
      end else if (vd_expected_edge == edge_number) begin
        bench_fail($sformatf("no vd_valid after group 15 of vector %0d", vd_expected_id));
        vector_busy[vd_expected_id] = 1'b0;
        vd_expected_edge = -1;
      end
      if (lf_valid === 1'b1) begin
        line_credits++;
        if (line_fifo.size() == 0)
          bench_fail($sformatf("lf_valid for line %0d with no line outstanding", lf_line_id));
        else begin
          if (int'(lf_line_id) != line_fifo[0])
            bench_fail($sformatf("lf_valid for line %0d, expected line %0d", lf_line_id, line_fifo[0]));
          if (int'(edge_number - line_taken_at[0]) > line_latency_max) line_latency_max = int'(edge_number - line_taken_at[0]);
          line_busy[line_fifo[0]] = 1'b0;
          void'(line_fifo.pop_front());
          void'(line_taken_at.pop_front());
        end
      end else if (lf_valid !== 1'b0) begin
        bench_fail("lf_valid unknown");
      end

      // dr_ready for the next rising edge
      r = next_ready();
      dr_ready = r;
      if (bench_disabled && !r) disabled_ready_low++;
      if (v_now && r && complete.size() > 0) begin
        vector_record head = complete[0];
        beats_taken++;
        if (int'(dr_group) == head.groups_taken) head.groups_taken++;
        if (head.groups_taken == 16) begin
          vd_expected_edge = edge_number + 1;
          vd_expected_id = head.id;
          vectors_drained++;
          void'(complete.pop_front());
        end
      end else if (v_now && r) begin
        beats_taken++;
      end

      previous_valid = v_now;
      previous_ready = r;
      previous_data = dr_data;
      previous_elem_valid = dr_elem_valid;
      previous_vector = dr_vector_id;
      previous_group = dr_group;
    end
  endtask

  // rounds

  task automatic wait_idle_drain(string what);
    int waits = 0;
    while (complete.size() != 0 || vd_expected_edge >= 0) begin
      @(negedge clk);
      if (++waits > WAIT_LIMIT) stuck(what);
    end
  endtask

  task automatic take_prepared(output vector_record v);
    int waits = 0;
    while (prepared.size() == 0) begin
      @(negedge clk);
      if (++waits > WAIT_LIMIT) stuck("waiting for a prepared vector");
    end
    v = prepared.pop_front();
  endtask

  // the final line, from the edge at which the line pipeline is empty; returns the taking edge
  task automatic send_final_line(vector_record v, int delay);
    longint taken;
    repeat (delay) @(negedge clk);
    send_line(v.line_ids[v.final_index], v.line_words[v.final_index], taken);
    v.final_edge = taken;
    vectors_completed++;
    complete.push_back(v);
    line_port_locked = 1'b0;
  endtask

  task automatic claim_empty_pipe();
    int waits = 0;
    lock_line_port();
    while (line_fifo.size() != 0 || lr_ready !== 1'b1) begin
      @(negedge clk);
      if (++waits > WAIT_LIMIT) stuck("waiting for the line pipeline to empty");
    end
  endtask

  // a vector completed and drained without any write
  task automatic plain_round(string what);
    vector_record v;
    take_prepared(v);
    wait_idle_drain(what);
    ready_mode = HIGH;
    claim_empty_pipe();
    send_final_line(v, 0);
    wait_idle_drain(what);
    if (v.first_beat_edge >= 0) begin
      int latency = int'(v.first_beat_edge - v.final_edge);
      if (first_beat_latency < 0) first_beat_latency = latency;
      else begin
        latency_checked++;
        if (latency != first_beat_latency) latency_mismatches++;
      end
    end
    ready_mode = AFTER;
  endtask

  function automatic int lat_estimate();
    if (latency_count == 0) return 12;
    return (latency_sum + latency_count / 2) / latency_count;
  endfunction

  // the least-hit offset with dr_ready high for a write kind, ties broken at random
  function automatic int least_hit_offset(int kind);
    int best = 1 << 30;
    int picks [$];
    for (int o = OFFSET_LOW; o <= offset_high; o++) begin
      int hits = coverage[kind][HIGH][o + OFFSET_BIAS];
      if (hits < best) begin
        best = hits;
        picks.delete();
      end
      if (hits == best) picks.push_back(o);
    end
    return picks[random_below(picks.size())];
  endfunction

  task automatic clearing_round(int kind, int mode);
    vector_record v;
    int target;
    int latency;
    int k;
    int line_delay;
    int write_delay;
    int window_delay;
    longint falls_before;
    longint half_loaded_before;
    longint beat_held_before;
    longint issue_edge;
    longint fall_edge;
    int offset;
    int waits;

    take_prepared(v);
    wait_idle_drain("previous vector's drain");
    ready_mode = HIGH;
    claim_empty_pipe();
    repeat (random_below(4)) @(negedge clk);  // moves hclk's phase against the round

    target = (mode == HIGH) ? least_hit_offset(kind) : OFFSET_LOW + random_below(offset_high - OFFSET_LOW + 1);
    latency = lat_estimate();
    // line offered at base + line_delay (taken at the next edge), write issued at base + write_delay
    k = target + first_beat_latency + 1 - latency;
    line_delay = (k < 0) ? -k : 0;
    write_delay = (k < 0) ? 0 : k;
    window_delay = write_delay + latency - random_below(9);
    if (window_delay < 0) window_delay = 0;
    falls_before = bench_falls;
    half_loaded_before = falls_half_loaded;
    beat_held_before = falls_beat_held;

    fork
      send_final_line(v, line_delay);
      begin
        repeat (window_delay) @(negedge clk);
        toggle_state = 1'(random_below(2));
        ready_mode = mode;
      end
      begin
        repeat (write_delay) @(negedge clk);
        issue_edge = edge_number;
        if (kind == 1) ports_disabled = 1'b1;
        clearing_writes++;
        ahb_write(32'h04, KIND_VALUE[kind]);
        @(negedge clk);
      end
    join

    // the fall, as the checker counts it
    waits = 0;
    while (bench_falls == falls_before) begin
      @(negedge clk);
      if (++waits > WAIT_LIMIT) stuck("waiting for the drain enable to fall");
    end
    fall_edge = last_fall_edge;
    half_loaded_by_kind[kind] += falls_half_loaded - half_loaded_before;
    beat_held_by_kind[kind] += falls_beat_held - beat_held_before;
    latency_sum += int'(fall_edge - issue_edge);
    latency_count++;
    if (int'(fall_edge - issue_edge) < latency_min) latency_min = int'(fall_edge - issue_edge);
    if (int'(fall_edge - issue_edge) > latency_max) latency_max = int'(fall_edge - issue_edge);
    offset = int'(fall_edge - v.final_edge) - first_beat_latency;
    if (offset < -OFFSET_BIAS) offset = -OFFSET_BIAS;
    if (offset > 63 - OFFSET_BIAS) offset = 63 - OFFSET_BIAS;
    coverage[kind][mode][offset + OFFSET_BIAS]++;
    rounds[kind][mode]++;
    if (offset <= 0) falls_before_first++;
    else if (offset <= span) falls_during++;
    else falls_after_last++;
    if (v.first_beat_edge >= 0 && v.first_beat_edge < fall_edge) begin
      latency_checked++;
      if (int'(v.first_beat_edge - v.final_edge) != first_beat_latency) latency_mismatches++;
    end

    // disabled for a while, then enabled again
    repeat ((random_below(5) == 0) ? 16 + random_below(32) : 1 + random_below(12)) @(negedge clk);
    // now and then the other clearing value first, which must keep the drain disabled
    if (random_below(6) == 0) begin
      repeat_writes++;
      if (kind == 0) ports_disabled = 1'b1;
      ahb_write(32'h04, KIND_VALUE[1 - kind]);
      @(negedge clk);
      repeat (random_below(12)) @(negedge clk);
    end
    bench_disabled = 1'b0;
    ahb_write(32'h04, 32'h7);
    @(negedge clk);
    ports_disabled = 1'b0;
    repeat (random_below(4)) @(negedge clk);
    ready_mode = AFTER;
    wait_idle_drain("drain after the enable came back");
  endtask

  function automatic string coverage_gap();
    for (int kind = 0; kind < 2; kind++)
      for (int mode = 0; mode < 4; mode++)
        if (rounds[kind][mode] < MIN_PER_PAIR)
          return $sformatf("%0d rounds for write %s with dr_ready %s, %0d wanted", rounds[kind][mode],
                           KIND_NAME[kind], MODE_NAME[mode], MIN_PER_PAIR);
    for (int kind = 0; kind < 2; kind++)
      for (int o = OFFSET_LOW; o <= offset_high; o++)
        if (coverage[kind][HIGH][o + OFFSET_BIAS] == 0)
          return $sformatf("no fall at offset %0d of the drain for write %s with dr_ready high", o, KIND_NAME[kind]);
    for (int kind = 0; kind < 2; kind++) begin
      if (beat_held_by_kind[kind] == 0)
        return $sformatf("no fall with a beat held for write %s", KIND_NAME[kind]);
      if (banks < 16 && half_loaded_by_kind[kind] == 0)
        return $sformatf("no fall with a half-loaded beat for write %s", KIND_NAME[kind]);
    end
    if (falls_ready_high == 0) return "no fall with dr_ready high (falls_ready_high 0)";
    if (falls_ready_low == 0) return "no fall with dr_ready low (falls_ready_low 0)";
    if (falls_beat_held == 0) return "no fall with a beat held (falls_beat_held 0)";
    if (disabled_ready_changes == 0) return "no dr_ready change while disabled (disabled_ready_changes 0)";
    if (banks < 16 && falls_half_loaded == 0) return "no fall with a half-loaded beat (falls_half_loaded 0)";
    if (list_stall_cycles + line_stall_cycles == 0) return "no list or line waited on a port disabled by 0x0";
    return "";
  endfunction

  function automatic int total_rounds();
    int total = 0;
    for (int kind = 0; kind < 2; kind++)
      for (int mode = 0; mode < 4; mode++) total += rounds[kind][mode];
    return total;
  endfunction

  // the end of a run: summary and verdict, the verdict printed last by the final block
  task automatic finish_run();
    string problem;
    string gap;
    if (finished) return;
    finished = 1'b1;
    summary();
    $display("drain_enable_tb: seed %0d, %0d banks, %0d rows, capacity %0d; %0d clearing writes in %0d rounds",
             seed, banks, rows, capacity, clearing_writes, total_rounds());
    for (int kind = 0; kind < 2; kind++)
      $display("drain_enable_tb: write %s rounds: dr_ready high %0d, low %0d, toggle %0d, random %0d", KIND_NAME[kind],
               rounds[kind][HIGH], rounds[kind][LOW], rounds[kind][TOGGLE], rounds[kind][RANDOM]);
    for (int kind = 0; kind < 2; kind++) begin
      string line = "";
      for (int o = OFFSET_LOW; o <= offset_high; o++) begin
        int all = 0;
        for (int mode = 0; mode < 4; mode++) all += coverage[kind][mode][o + OFFSET_BIAS];
        line = {line, $sformatf(" %0d:%0d/%0d", o, coverage[kind][HIGH][o + OFFSET_BIAS], all)};
      end
      $display("drain_enable_tb: write %s falls by offset from the first beat (high/all):%s", KIND_NAME[kind], line);
    end
    $display("drain_enable_tb: falls with a half-loaded beat: write 0x3 %0d, 0x0 %0d; with a beat held: 0x3 %0d, 0x0 %0d; %0d second writes while disabled",
             half_loaded_by_kind[0], half_loaded_by_kind[1], beat_held_by_kind[0], beat_held_by_kind[1], repeat_writes);
    $display("drain_enable_tb: falls before the first beat %0d, during the drain %0d, after the last beat %0d",
             falls_before_first, falls_during, falls_after_last);
    $display("drain_enable_tb: completion to first beat %0d edges (%0d of %0d later vectors differed); write issue to fall %0d..%0d edges",
             first_beat_latency, latency_mismatches, latency_checked, latency_min, latency_max);
    $display("drain_enable_tb: %0d vectors drained, %0d beats taken, %0d held beats checked; %0d lists, %0d lines, %0d line credits (latency at most %0d)",
             vectors_drained, beats_taken, beats_held_checked, lists_sent, lines_sent, line_credits, line_latency_max);
    $display("drain_enable_tb: waits on ports disabled by 0x0: %0d list cycles, %0d line cycles; dr_ready low on %0d disabled cycles",
             list_stall_cycles, line_stall_cycles, disabled_ready_low);
    $display("drain_enable_tb: %0d bench mismatches", mismatches);
    problem = problems();
    gap = coverage_gap();
    if (verdict != "")
      ;  // set by the watchdog
    else if (mismatches != 0 && failures != 0)
      verdict = $sformatf("BENCH FAIL: %0d bench mismatches and %0d white-box check failures, the first reported above",
                          mismatches, failures);
    else if (mismatches != 0)
      verdict = $sformatf("BENCH FAIL: %0d bench mismatches, the first reported above", mismatches);
    else if (problem != "")
      verdict = $sformatf("BENCH FAIL: %s", problem);
    else if (enable_falls != clearing_writes)
      verdict = $sformatf("BENCH FAIL: enable_falls %0d, but %0d clearing writes", enable_falls, clearing_writes);
    else if (gap != "")
      verdict = $sformatf("BENCH FAIL: coverage gap: %s", gap);
    else
      verdict = "BENCH PASS";
    $finish;
  endtask

  final begin
    if (verdict == "") $display("BENCH FAIL: the run ended before its verdict");
    else $display("%s", verdict);
  end

  // watchdog: a run that makes no progress is ended with a failure
  initial begin
    #400us;
    verdict = "BENCH FAIL: watchdog, the run did not end by 400 us";
    finish_run();
  end

  initial begin
    logic [31:0] value;
    logic [31:0] expected_id;
    int round_index;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_arg));
    void'($urandom(seed));

    repeat (16) @(posedge hclk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;
    repeat (24) @(negedge clk);

    // a later revision names its own ID
    if (!$value$plusargs("id=%h", expected_id)) expected_id = 32'h4752_4301;
    ahb_read(32'h00, value);
    if (value !== expected_id) bench_fail($sformatf("ID reads %08h, expected %08h", value, expected_id));
    ahb_read(32'h24, value);
    banks = int'(value[4:0]);
    rows = int'(value[12:8]);
    capacity = int'(value[19:16]);
    if (banks < 2 || banks > 16 || capacity < 1 || capacity > 8 || rows != (256 + banks - 1) / banks) begin
      bench_fail($sformatf("CONFIG reads %08h", value));
      finish_run();
    end
    span = (banks < 16) ? 30 : 15;
    offset_high = span + 4;  // offset span + 1 is the first edge after the last beat
    ahb_read(32'h04, value);
    if (value !== 32'h7) bench_fail($sformatf("CTRL reads %08h after reset", value));
    @(negedge clk);

    fork
      monitor();
      preparer();
    join_none

    // calibration: vectors drained without any write give the latency from the final line to the first beat
    repeat (3) plain_round("calibration");
    if (first_beat_latency < 0) begin
      bench_fail("no first beat seen in calibration");
      finish_run();
    end

    round_index = 0;
    while (round_index < MAX_ROUNDS) begin
      automatic int kind = round_index % 2;
      automatic int mode = (random_below(2) == 0) ? HIGH : 1 + random_below(3);
      if (round_index >= MIN_ROUNDS && coverage_gap() == "") break;
      // the pairs still short of their minimum first
      for (int m = 0; m < 4; m++) if (rounds[kind][m] < MIN_PER_PAIR) begin mode = m; break; end
      clearing_round(kind, mode);
      round_index++;
      if (random_below(8) == 0) plain_round("plain round");
    end

    // the rest: stop preparing, complete what is prepared, and check that the block is idle
    stop_preparing = 1'b1;
    begin
      automatic int waits = 0;
      while (!preparer_done) begin
        @(negedge clk);
        if (++waits > WAIT_LIMIT) stuck("preparer ending");
      end
    end
    while (prepared.size() != 0) plain_round("final vectors");
    wait_idle_drain("final drain");
    repeat (40) @(negedge clk);
    ahb_read(32'h20, value);
    if (value !== 32'h0) bench_fail($sformatf("OCCUPANCY reads %08h at the end, expected 0", value));
    ahb_read(32'h08, value);
    if (value !== 32'h0) bench_fail($sformatf("ERR reads %08h at the end, expected 0", value));
    ahb_read(32'h1C, value);
    if (value !== 32'(vectors_drained))
      bench_fail($sformatf("VECTORS reads %0d, %0d vectors drained", value, vectors_drained));
    ahb_read(32'h04, value);
    if (value !== 32'h7) bench_fail($sformatf("CTRL reads %08h at the end", value));
    if (vectors_drained != vectors_completed || vectors_completed != vector_serial)
      bench_fail($sformatf("%0d vectors built, %0d completed, %0d drained", vector_serial, vectors_completed,
                           vectors_drained));
    finish_run();
  end

endmodule
