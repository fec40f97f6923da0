`timescale 1ns / 1ps

module drain_port_check (
  input logic          clk,
  input logic          rst_n,
  input logic          hclk,
  input logic          hresetn,
  input logic          test_mode,

  input logic          dr_valid,
  input logic          dr_ready,
  input logic [1023:0] dr_data,
  input logic [15:0]   dr_elem_valid,
  input logic [2:0]    dr_vector_id,
  input logic [3:0]    dr_group,

  input logic          ahb_hsel,
  input logic [31:0]   ahb_haddr,
  input logic [1:0]    ahb_htrans,
  input logic          ahb_hwrite,
  input logic [31:0]   ahb_hwdata,
  input logic          ahb_hready,
  input logic          ahb_hreadyout,
  input logic [31:0]   ahb_hrdata,
  input logic          ahb_hresp
);

  localparam logic [5:0] REGISTER_CTRL   = 6'h01;
  localparam logic [5:0] REGISTER_CONFIG = 6'h09;
  localparam real        NEVER           = 1.0e15;
  localparam real        EARLIER         = -1.0;
  localparam real        LOAD_MEMORY_NS  = 50.0;

  typedef enum int {
    ENABLE_UNKNOWN,
    ENABLE_SET,
    ENABLE_CLEAR
  } drain_enable_t;

  typedef struct {
    real        at;
    logic [2:0] vector;
    logic [3:0] group;
  } load_t;

  // core reset, in clk edges from the pin
  int  low_edges = 0;
  int  high_edges = 0;
  bit  in_reset = 1'b0;
  bit  armed = 1'b0;
  real reset_from = NEVER;
  real release_at = EARLIER;

  // drain enable as the register port has set it
  bit  ctrl_pending = 1'b0;
  real ctrl_pending_since = NEVER;
  bit  ctrl_known = 1'b0;
  bit  ctrl_drain = 1'b1;
  real ctrl_from = EARLIER;

  // open data phase on the register port
  bit  phase_open = 1'b0;
  bit  phase_ctrl_write = 1'b0;
  bit  phase_config_read = 1'b0;
  real phase_from = EARLIER;
  real ready_rise = EARLIER;

  int banks = 0;
  longint beats_taken = 0;
  load_t recent_loads [$];

  // previous drain sample
  bit          sampled = 1'b0;
  bit          previous_effect = 1'b0;
  real         previous_at = EARLIER;
  logic        previous_valid;
  logic        previous_ready;
  logic [1023:0] previous_data;
  logic [15:0] previous_elem_valid;
  logic [2:0]  previous_vector;
  logic [3:0]  previous_group;

  function automatic bit core_reset_at(real at);
    return at >= reset_from && (in_reset || at <= release_at);
  endfunction

  // A write of CTRL is performed in the core at some clk edge before HREADYOUT returns high, and a cleared
  // drain enable holds dr_valid low from the edge after it. That edge is not given, so the enable counts
  // as cleared only at edges strictly after the rise of HREADYOUT that ends the write, which is later by
  // at least the time the acknowledge takes to return. It counts as unknown again from the address phase
  // of the next CTRL write, which cannot reach the core any earlier, and from the first edge of a core
  // reset.
  function automatic drain_enable_t drain_enable_at(real at);
    if (core_reset_at(at))
      return ENABLE_UNKNOWN;
    if (ctrl_pending && ctrl_pending_since <= at)
      return ENABLE_UNKNOWN;
    if (at <= ctrl_from)
      return ENABLE_UNKNOWN;
    // a core reset after the last write returns CTRL to 0x7
    if (reset_from > ctrl_from && reset_from <= at)
      return ENABLE_SET;
    if (!ctrl_known)
      return ENABLE_UNKNOWN;
    return ctrl_drain ? ENABLE_SET : ENABLE_CLEAR;
  endfunction

  function automatic bit reset_overlaps(real from, real to);
    return reset_from <= to && (in_reset || release_at >= from);
  endfunction

  always @(posedge ahb_hreadyout)
    ready_rise = $realtime;

  // register port: CTRL writes and the CONFIG read
  always @(posedge hclk) begin
    real now;
    real cleared_from;
    bit address_phase;

    now = $realtime;
    address_phase = ahb_hready === 1'b1 && ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1;

    // A fabric reset may drop a captured phase, repeat it, or let it complete unseen in the core, so a
    // CTRL write that meets one leaves the enable unknown until the next clean write or core reset.
    if (hresetn !== 1'b1) begin
      if ((phase_open && phase_ctrl_write) || (address_phase && ahb_hwrite === 1'b1 && ahb_haddr[7:2] == REGISTER_CTRL)) begin
        ctrl_known = 1'b0;
        ctrl_from = now;
      end
      ctrl_pending = 1'b0;
      phase_open = 1'b0;
    end else begin
      if (phase_open && ahb_hready === 1'b1) begin
        if (phase_ctrl_write) begin
          ctrl_pending = 1'b0;
          if (ahb_hresp !== 1'b1) begin
            if (reset_overlaps(phase_from, now)) begin
              ctrl_known = 1'b0;
              ctrl_from = now;
            end else begin
              // beats loaded between the rise and this edge were taken as unknown, so they are judged here
              cleared_from = (ready_rise > phase_from) ? ready_rise : now;
              ctrl_known = 1'b1;
              ctrl_drain = ahb_hwdata[2];
              ctrl_from = cleared_from;
              if (!ctrl_drain)
                foreach (recent_loads[i])
                  if (recent_loads[i].at > cleared_from && !core_reset_at(recent_loads[i].at))
                    $fatal(1, "drain port, no beat while disabled: vector %0d group %0d loaded at %0.3f ns, after CTRL was written %h (HREADYOUT high at %0.3f ns, data phase done at %0.3f ns)",
                           recent_loads[i].vector, recent_loads[i].group, recent_loads[i].at, ahb_hwdata,
                           cleared_from, now);
            end
          end
        end
        if (phase_config_read && ahb_hresp !== 1'b1)
          banks = int'(ahb_hrdata[4:0]);
        phase_open = 1'b0;
      end

      if (address_phase) begin
        phase_open = 1'b1;
        phase_from = now;
        phase_ctrl_write = ahb_hwrite === 1'b1 && ahb_haddr[7:2] == REGISTER_CTRL;
        phase_config_read = ahb_hwrite === 1'b0 && ahb_haddr[7:2] == REGISTER_CONFIG;
        if (phase_ctrl_write) begin
          ctrl_pending = 1'b1;
          ctrl_pending_since = now;
        end
      end
    end
  end

  // drain port, one sample per clk edge
  always @(posedge clk) begin
    real now;
    bit effect;
    bit checked;
    bit taken;
    bit new_beat;
    bit changed;
    load_t load;

    now = $realtime;

    // The core reset takes effect at the third edge that samples rst_n low, and in test mode at the first,
    // since the reset then follows its pin. It ends at the third edge that samples rst_n high.
    if (rst_n !== 1'b1) begin
      high_edges = 0;
      low_edges++;
      if (!in_reset) begin
        in_reset = 1'b1;
        reset_from = now;
      end
    end else begin
      low_edges = 0;
      if (in_reset) begin
        high_edges++;
        if (high_edges == 3) begin
          in_reset = 1'b0;
          release_at = now;
        end
      end
    end
    effect = low_edges == 3 || (test_mode === 1'b1 && low_edges == 1);

    // Each sample shows the state left by the edge before it. The edge at which the core reset takes
    // effect may change every output, and in the functional mode so may the edge before it, after which
    // dr_valid is held low while the pins show what the drain loaded.
    checked = armed && sampled && !previous_effect && !(effect && test_mode !== 1'b1);
    taken = previous_valid === 1'b1 && previous_ready === 1'b1;
    new_beat = dr_valid === 1'b1 && (previous_valid !== 1'b1 || taken);
    changed = dr_data !== previous_data || dr_elem_valid !== previous_elem_valid
              || dr_vector_id !== previous_vector || dr_group !== previous_group;

    if (checked) begin
      // held until accepted
      if (previous_valid === 1'b1 && previous_ready !== 1'b1 && (dr_valid !== 1'b1 || changed))
        $fatal(1, "drain port, beat held until accepted: at %0.3f ns the beat of vector %0d group %0d lanes %h became valid %b vector %0d group %0d lanes %h%s",
               previous_at, previous_vector, previous_group, previous_elem_valid, dr_valid, dr_vector_id, dr_group,
               dr_elem_valid, dr_data !== previous_data ? ", data changed" : "");

      // outputs change only with a new beat
      if (banks == 16 && changed && !new_beat)
        $fatal(1, "drain port, outputs held without a new beat: at %0.3f ns with dr_valid %b, vector %0d group %0d lanes %h became vector %0d group %0d lanes %h%s",
               previous_at, dr_valid, previous_vector, previous_group, previous_elem_valid, dr_vector_id, dr_group,
               dr_elem_valid, dr_data !== previous_data ? ", data changed" : "");

      // no new beat while CTRL holds the drain disabled
      if (new_beat) begin
        if (drain_enable_at(previous_at) == ENABLE_CLEAR)
          $fatal(1, "drain port, no beat while disabled: vector %0d group %0d loaded at %0.3f ns, CTRL drain enable clear from %0.3f ns",
                 dr_vector_id, dr_group, previous_at, ctrl_from);
        load.at = previous_at;
        load.vector = dr_vector_id;
        load.group = dr_group;
        recent_loads.push_back(load);
        while (recent_loads.size() > 0 && recent_loads[0].at < now - LOAD_MEMORY_NS)
          void'(recent_loads.pop_front());
      end

      // the groups of a vector follow on consecutive cycles
      if (taken) begin
        beats_taken++;
        if (banks == 16 && previous_group != 4'hf && drain_enable_at(previous_at) == ENABLE_SET
            && (dr_valid !== 1'b1 || dr_vector_id !== previous_vector || dr_group !== previous_group + 4'd1))
          $fatal(1, "drain port, consecutive groups: vector %0d group %0d accepted at %0.3f ns, next cycle shows valid %b vector %0d group %0d",
                 previous_vector, previous_group, previous_at, dr_valid, dr_vector_id, dr_group);
      end
    end

    if (effect)
      armed = 1'b1;
    previous_effect = effect;
    previous_at = now;
    previous_valid = dr_valid;
    previous_ready = dr_ready;
    previous_data = dr_data;
    previous_elem_valid = dr_elem_valid;
    previous_vector = dr_vector_id;
    previous_group = dr_group;
    sampled = 1'b1;
  end

  // a run in which the checks never saw the port fails
  final begin
    if (!armed || banks == 0 || beats_taken == 0)
      $error("BENCH FAIL: the drain port checks saw no traffic (core reset %b, CONFIG read %b, %0d beats accepted)",
             armed, banks != 0, beats_taken);
  end

endmodule

module drain_port_tb;

  choshi_grc_tb bench ();

  // bench nets on the block's ports
  drain_port_check port_check (
    .clk           (bench.clk),
    .rst_n         (bench.rst_n),
    .hclk          (bench.hclk),
    .hresetn       (bench.hresetn),
    .test_mode     (bench.test_mode),
    .dr_valid      (bench.dr_valid),
    .dr_ready      (bench.dr_ready),
    .dr_data       (bench.dr_data),
    .dr_elem_valid (bench.dr_elem_valid),
    .dr_vector_id  (bench.dr_vector_id),
    .dr_group      (bench.dr_group),
    .ahb_hsel      (bench.ahb_hsel),
    .ahb_haddr     (bench.ahb_haddr),
    .ahb_htrans    (bench.ahb_htrans),
    .ahb_hwrite    (bench.ahb_hwrite),
    .ahb_hwdata    (bench.ahb_hwdata),
    .ahb_hready    (bench.ahb_hready),
    .ahb_hreadyout (bench.ahb_hreadyout),
    .ahb_hrdata    (bench.ahb_hrdata),
    .ahb_hresp     (bench.ahb_hresp)
  );

endmodule
