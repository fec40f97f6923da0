module grc_drain #(
  parameter  int NUM_BANKS = 16,
  localparam int ROWS      = (256 + NUM_BANKS - 1) / NUM_BANKS,
  localparam int PASSES    = (NUM_BANKS == 16) ? 1 : 2
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    port_hold,
  input  logic                    scan_enable,
  input  logic                    drain_enable,

  input  logic                    queue_valid,
  input  logic [2:0]              queue_vector,
  output logic                    queue_pop,

  output logic                    read_enable,
  output logic [6:0]              read_address,
  input  logic [NUM_BANKS*64-1:0] read_data,
  output logic [6:0]              held_address,
  input  logic [NUM_BANKS-1:0]    drain_bits,

  output logic [NUM_BANKS-1:0]    clear_low,
  output logic [6:0]              clear_low_address,
  output logic [NUM_BANKS-1:0]    clear_high,
  output logic [6:0]              clear_high_address,

  output logic                    dr_valid,
  output logic [1023:0]           dr_data,
  output logic [15:0]             dr_elem_valid,
  output logic [2:0]              dr_vector_id,
  output logic [3:0]              dr_group,
  input  logic                    dr_ready,

  output logic                    vd_valid,
  output logic [2:0]              vd_vector_id
);

  logic accept;

  assign accept = dr_valid & dr_ready;

  if (NUM_BANKS == 16) begin : g_one_pass
    // read position
    logic       current_valid;
    logic [2:0] current_vector;
    logic [3:0] current_group;
    logic       current_last;
    logic [6:0] current_row_next;
    logic       current_load;
    logic       read_issue;

    // beat held in the staging macros
    logic        held_valid;
    logic [2:0]  held_vector;
    logic [3:0]  held_group;
    logic [15:0] held_bits;

    // output register
    logic       held_overwrite;
    logic       output_load;
    logic       output_valid;
    logic       output_valid_next;
    logic [2:0] output_vector;
    logic [3:0] output_group;

    // pin select, high for the held beat
    logic select_held;
    logic select_next;

    // Copies of the select and of the read position drive the macro pins, the bitmaps and each lane's
    // multiplexers, so that none of these loads hangs on the control logic and no select net drives more
    // than 65 multiplexers. The copies are equal registers and must stay apart in synthesis.
    (* keep *) logic       read_select;
    (* keep *) logic [6:0] read_row;
    (* keep *) logic [6:0] bitmap_row;

    // The macros read only while the pins show the beat they hold, and that beat is copied into the output
    // register at the same edge. Whether it was taken (dr_ready) then decides which of the two the pins
    // show next, so dr_ready reaches flip-flop data inputs only.
    assign read_issue     = select_held & drain_enable & current_valid;
    assign held_overwrite = drain_enable & current_valid & held_valid;
    assign output_load    = select_held & held_overwrite;
    assign current_last   = current_group == 4'hf;
    assign current_load   = queue_valid & (~current_valid | (read_issue & current_last));

    assign read_enable  = read_select & drain_enable & current_valid;
    assign read_address = read_row;
    assign queue_pop    = current_load;

    always_comb begin
      if (current_load) begin
        current_row_next = {queue_vector, 4'd0};
      end else if (read_issue) begin
        current_row_next = {current_vector, current_group + 4'd1};
      end else begin
        current_row_next = {current_vector, current_group};
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        current_valid                   <= 1'b0;
        {current_vector, current_group} <= 7'd0;
        read_row                        <= 7'd0;
        bitmap_row                      <= 7'd0;
      end else begin
        current_valid                   <= current_load | (current_valid & ~(read_issue & current_last));
        {current_vector, current_group} <= current_row_next;
        read_row                        <= current_row_next;
        bitmap_row                      <= current_row_next;
      end
    end

    // held_address carries the row being read, and its bits are registered with the read. The row cannot
    // change before the beat is taken: the vector was complete when it was queued, so no write for it is
    // left, and a group's bits are cleared only after its beat is taken.
    assign held_address = bitmap_row;

    // held beat
    always_ff @(posedge clk) begin
      if (reset) begin
        held_valid  <= 1'b0;
        held_vector <= 3'd0;
        held_group  <= 4'd0;
        held_bits   <= 16'd0;
      end else begin
        held_valid <= read_issue | (held_valid & ~(select_held & dr_ready));
        if (read_issue) begin
          held_vector <= current_vector;
          held_group  <= current_group;
          held_bits   <= drain_bits;
        end
      end
    end

    // The pins show the output register while it holds a beat not yet taken. While the drain is disabled
    // the select stays there even when that beat is taken, so that the next beat, already held in the
    // macros, waits for the enable.
    assign output_valid_next = ~dr_ready & (output_load | (output_valid & ~select_held));
    assign select_next       = ~output_valid_next & (select_held | drain_enable);

    always_ff @(posedge clk) begin
      if (reset) begin
        output_valid <= 1'b0;
        select_held  <= 1'b1;
        read_select  <= 1'b1;
      end else begin
        output_valid <= output_valid_next;
        select_held  <= select_next;
        read_select  <= select_next;
      end
    end

    always_ff @(posedge clk) begin
      if (output_load) begin
        output_vector <= held_vector;
        output_group  <= held_group;
      end
    end

    // the beat is not shown in the cycle before the core reset acts, so that none is taken at that edge
    assign dr_valid     = (select_held ? held_valid : output_valid) & ~port_hold;
    assign dr_vector_id = select_held ? held_vector : output_vector;
    assign dr_group     = select_held ? held_group : output_group;

    // lanes, each gated from its own select copy
    for (genvar lane = 0; lane < 16; lane++) begin : g_lane
      (* keep *) logic lane_select;

      logic        lane_load;
      logic        lane_clock;
      logic [63:0] data_q;
      logic        valid_q;

      always_ff @(posedge clk) begin
        if (reset) begin
          lane_select <= 1'b1;
        end else begin
          lane_select <= select_next;
        end
      end

      assign lane_load = lane_select & held_overwrite;

      grc_clock_gate u_gate (
        .clk         (clk),
        .enable      (lane_load),
        .test_enable (scan_enable),
        .gated_clk   (lane_clock)
      );

      always_ff @(posedge lane_clock) begin
        data_q  <= read_data[64*lane +: 64];
        valid_q <= held_bits[lane];
      end

      assign dr_data[64*lane +: 64] = lane_select ? read_data[64*lane +: 64] : data_q;
      assign dr_elem_valid[lane]    = lane_select ? held_bits[lane] : valid_q;
    end

`ifndef SYNTHESIS
    // two-entry order and register copies
    bit          reset_seen;
    logic [15:0] lane_selects;

    initial reset_seen = 1'b0;

    for (genvar lane = 0; lane < 16; lane++) begin : g_lane_check
      assign lane_selects[lane] = g_lane[lane].lane_select;
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        reset_seen <= 1'b1;
      end else if (reset_seen) begin
        assert (select_held || held_valid)
          else $error("drain: output register shown with no beat held in the macros");
        assert (!(select_held && output_valid))
          else $error("drain: output register holds a beat that the pins do not show");
        assert (lane_selects == {16{select_held}} && read_select == select_held)
          else $error("drain: select copies %b %h differ from the control copy", read_select, lane_selects);
        assert (read_row == {current_vector, current_group} && bitmap_row == read_row)
          else $error("drain: row copies %h %h differ from the read position", read_row, bitmap_row);
      end
    end
`endif
  end else begin : g_two_pass
    // read position
    logic       current_valid;
    logic [2:0] current_vector;
    logic [3:0] current_group;
    logic       current_pass;
    logic       current_last;

    // data held in the staging macros
    logic       held_valid;
    logic [2:0] held_vector;
    logic [3:0] held_group;
    logic       held_pass;
    logic       held_last_pass;

    // output register
    logic       beat_valid;
    logic       partial;

    assign current_last   = (current_group == 4'hf) & (current_pass == 1'(PASSES - 1));
    assign held_last_pass = held_pass == 1'(PASSES - 1);
    assign read_address   = row_address(current_vector, current_group, current_pass);

    // the beat is not shown in the cycle before the core reset acts, so that none is taken at that edge
    assign dr_valid = beat_valid & ~port_hold;

    // dr_ready is used as it arrives so that a beat moves every cycle. The next state is formed from
    // registers alone for dr_ready low and for dr_ready high, and kept as nets, so that dr_ready only
    // selects between the two within its budget.
    for (genvar ready = 0; ready < 2; ready++) begin : g_ready
      (* keep *) logic        output_load;
      (* keep *) logic        read_issue;
      (* keep *) logic        current_load;
      (* keep *) logic [33:0] control_next;

      logic       current_valid_next;
      logic [2:0] current_vector_next;
      logic [3:0] current_group_next;
      logic       current_pass_next;
      logic       held_valid_next;
      logic [2:0] held_vector_next;
      logic [3:0] held_group_next;
      logic       held_pass_next;
      logic [6:0] held_address_next;
      logic       beat_valid_next;
      logic       partial_next;
      logic [2:0] dr_vector_id_next;
      logic [3:0] dr_group_next;

      assign output_load  = held_valid & (partial | (drain_enable & (~beat_valid | 1'(ready))));
      assign read_issue   = current_valid & (~held_valid | output_load);
      assign current_load = queue_valid & (~current_valid | (read_issue & current_last));

      // read position
      always_comb begin
        current_valid_next  = current_valid;
        current_vector_next = current_vector;
        current_group_next  = current_group;
        current_pass_next   = current_pass;
        if (current_load) begin
          current_valid_next  = 1'b1;
          current_vector_next = queue_vector;
          current_group_next  = 4'd0;
          current_pass_next   = 1'b0;
        end else if (read_issue) begin
          if (current_last) begin
            current_valid_next = 1'b0;
          end
          if (current_pass == 1'(PASSES - 1)) begin
            current_group_next = current_group + 4'd1;
            current_pass_next  = 1'b0;
          end else begin
            current_pass_next  = 1'b1;
          end
        end
      end

      // held data
      always_comb begin
        held_valid_next   = read_issue | (held_valid & ~output_load);
        held_vector_next  = held_vector;
        held_group_next   = held_group;
        held_pass_next    = held_pass;
        held_address_next = held_address;
        if (read_issue) begin
          held_vector_next  = current_vector;
          held_group_next   = current_group;
          held_pass_next    = current_pass;
          held_address_next = read_address;
        end
      end

      // output register
      always_comb begin
        beat_valid_next   = (output_load & held_last_pass) | (beat_valid & ~1'(ready));
        partial_next      = partial;
        dr_vector_id_next = dr_vector_id;
        dr_group_next     = dr_group;
        if (output_load) begin
          partial_next      = ~held_last_pass;
          dr_vector_id_next = held_vector;
          dr_group_next     = held_group;
        end
      end

      assign control_next = {current_valid_next, current_vector_next, current_group_next, current_pass_next,
                             held_valid_next, held_vector_next, held_group_next, held_pass_next,
                             held_address_next, beat_valid_next, partial_next, dr_vector_id_next,
                             dr_group_next};
    end

    assign read_enable = dr_ready ? g_ready[1].read_issue : g_ready[0].read_issue;
    assign queue_pop   = dr_ready ? g_ready[1].current_load : g_ready[0].current_load;

    always_ff @(posedge clk) begin
      if (reset) begin
        {current_valid, current_vector, current_group, current_pass,
         held_valid, held_vector, held_group, held_pass, held_address,
         beat_valid, partial, dr_vector_id, dr_group} <= 34'd0;
      end else begin
        {current_valid, current_vector, current_group, current_pass,
         held_valid, held_vector, held_group, held_pass, held_address,
         beat_valid, partial, dr_vector_id, dr_group} <= dr_ready ? g_ready[1].control_next
                                                                  : g_ready[0].control_next;
      end
    end

    for (genvar lane = 0; lane < 16; lane++) begin : g_lane
      logic [7:0]  element;
      logic [3:0]  source;
      logic        lane_match;
      logic        lane_load;
      logic        lane_clock;
      logic [63:0] data_q;
      logic        valid_q;

      // the bitmap bit and both next values are kept, so that dr_ready selects at the end
      (* keep *) logic       lane_bit;
      (* keep *) logic [1:0] lane_load_by;
      (* keep *) logic [1:0] valid_next;

      assign element    = {held_group, 4'(lane)};
      assign source     = bank_of(element);
      assign lane_match = pass_of(element) == held_pass;
      assign lane_bit   = drain_bits[source];

      assign lane_load_by  = {g_ready[1].output_load, g_ready[0].output_load} & {2{lane_match}};
      assign valid_next[0] = lane_load_by[0] ? lane_bit : valid_q;
      assign valid_next[1] = lane_load_by[1] ? lane_bit : valid_q;

      assign lane_load = dr_ready ? lane_load_by[1] : lane_load_by[0];

      grc_clock_gate u_gate (
        .clk         (clk),
        .enable      (lane_load),
        .test_enable (scan_enable),
        .gated_clk   (lane_clock)
      );

      always_ff @(posedge lane_clock) begin
        data_q <= read_data[64*source +: 64];
      end

      always_ff @(posedge clk) begin
        if (reset) begin
          valid_q <= 1'b0;
        end else begin
          valid_q <= dr_ready ? valid_next[1] : valid_next[0];
        end
      end

      assign dr_data[64*lane +: 64] = data_q;
      assign dr_elem_valid[lane]    = valid_q;
    end
  end

  // bitmap clear, one cycle after the beat is taken
  logic       clear_valid;
  logic [2:0] clear_vector;
  logic [3:0] clear_group;

  always_ff @(posedge clk) begin
    if (reset) begin
      clear_valid  <= 1'b0;
      clear_vector <= 3'd0;
      clear_group  <= 4'd0;
      vd_valid     <= 1'b0;
      vd_vector_id <= 3'd0;
    end else begin
      clear_valid <= accept;
      vd_valid    <= accept & (dr_group == 4'hf);
      if (accept) begin
        clear_vector <= dr_vector_id;
        clear_group  <= dr_group;
        vd_vector_id <= dr_vector_id;
      end
    end
  end

  assign clear_low_address  = row_address(clear_vector, clear_group, 1'b0);
  assign clear_high_address = row_address(clear_vector, clear_group, 1'b1);

  always_comb begin
    clear_low  = '0;
    clear_high = '0;
    for (int lane = 0; lane < 16; lane++) begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        if (bank_of({clear_group, 4'(lane)}) == 4'(bank)) begin
          if (pass_of({clear_group, 4'(lane)})) begin
            clear_high[bank] = clear_valid;
          end else begin
            clear_low[bank] = clear_valid;
          end
        end
      end
    end
  end

  // element map: lane d of group g is element 16g+d
  function automatic logic [3:0] bank_of(input logic [7:0] element);
    if (NUM_BANKS == 16) begin
      return element[3:0];
    end else begin
      return 4'(element % 8'(NUM_BANKS));
    end
  endfunction

  function automatic logic pass_of(input logic [7:0] element);
    if (NUM_BANKS == 16) begin
      return 1'b0;
    end else begin
      return 1'(element / 8'(NUM_BANKS) - {element[7:4], 4'd0} / 8'(NUM_BANKS));
    end
  endfunction

  function automatic logic [6:0] row_address(input logic [2:0] vector, input logic [3:0] group,
                                             input logic pass);
    if (NUM_BANKS == 16) begin
      return {vector, group};
    end else begin
      return 7'(vector * 7'(ROWS)) + 7'({group, 4'd0} / 8'(NUM_BANKS)) + {6'd0, pass};
    end
  endfunction

endmodule
