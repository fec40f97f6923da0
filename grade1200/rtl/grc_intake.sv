module grc_intake #(
  parameter  int NUM_BANKS = 16,
  localparam int ROWS      = (256 + NUM_BANKS - 1) / NUM_BANKS,
  localparam int ROW_BITS  = (ROWS > 16) ? 5 : 4,
  localparam int LIST_BITS = 163 + 16 * ROW_BITS
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         port_hold,
  input  logic         scan_enable,

  input  logic         lr_valid,
  input  logic [6:0]   lr_line_id,
  input  logic [511:0] lr_data,
  input  logic         lr_idle,
  output logic         lr_ready,
  input  logic         line_enable,

  output logic         flush,
  output logic         flush_next,

  input  logic         list_write_pending,
  input  logic [6:0]   list_write_line_id,
  input  logic         list_set,
  input  logic [6:0]   list_set_line_id,
  input  logic         list_clear,
  input  logic [6:0]   list_clear_line_id,
  output logic [127:0] list_valid_bits,

  output logic         list_read_enable,
  output logic [6:0]   list_read_address,
  input  logic [LIST_BITS-1:0] list_read_data,

  output logic [511:0] head_data,
  output logic         line_pop,
  output logic         stage2_load,
  output logic [15:0]  stage2_pending,
  output logic [6:0]   stage2_line_id,
  output logic [LIST_BITS-17:0] stage2_list,
  input  logic         stage2_done,

  output logic [1:0]   buffer_count,
  output logic [7:0]   valid_list_count,
  output logic         line_accepted,
  output logic         line_flushed,
  output logic         line_error
);

  logic              idle_sampled;
  logic              ready_q;
  logic [1:0]        entry_valid;
  logic [1:0][6:0]   entry_line_id;
  logic [1:0][511:0] entry_data;
  logic              write_pointer;
  logic              read_pointer;

  logic              accept;
  logic              push;
  logic              head_valid;
  logic [6:0]        head_line_id;
  logic              head_list_ok;
  logic              list_wait;
  logic              stage2_free;
  logic              stage1_free;
  logic              space_next;

  logic              stage1_valid;
  logic              stage2_valid;
  logic [6:0]        stage1_line_id;
  logic              stage1_list_ok;

  // flush state after reset
  always_ff @(posedge clk) begin
    if (reset) begin
      idle_sampled <= 1'b0;
      flush        <= 1'b1;
    end else begin
      idle_sampled <= lr_idle;
      flush        <= flush_next;
    end
  end

  assign flush_next = flush & ~idle_sampled;

  // port handshake
  assign accept       = lr_valid & ready_q;
  assign push         = accept & ~flush;
  assign head_valid   = entry_valid[read_pointer];
  assign head_line_id = entry_line_id[read_pointer];
  assign head_data    = entry_data[read_pointer];
  assign head_list_ok = list_valid_bits[head_line_id];

  // a list written at the coming edge is not yet visible to the read
  assign list_wait = list_write_pending & (list_write_line_id == head_line_id);

  assign stage2_free = ~stage2_valid | stage2_done;
  assign stage1_free = ~stage1_valid | stage2_free;
  assign line_pop    = head_valid & stage1_free & ~list_wait;
  assign stage2_load = stage1_valid & stage2_free;

  assign buffer_count = {1'b0, entry_valid[0]} + {1'b0, entry_valid[1]};
  assign space_next   = (buffer_count == 2'd0) | line_pop | ((buffer_count == 2'd1) & ~push);

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= line_enable & (flush_next | space_next);
    end
  end

  // The line buffer's gates take ready_q, since lr_valid reaches them late in its budget. While port_hold is
  // high the core reset acts at the next edge and clears whatever they load.
  assign lr_ready = ready_q & ~port_hold;

  // line buffer
  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic         entry_load;
    logic         entry_clock;
    logic [6:0]   line_id_q;
    logic [511:0] data_q;

    // The gate opens from registered state alone, so that lr_valid reaches no clock-gate enable. The entry
    // then takes the port in every cycle that could push into it, and entry_valid alone marks a line.
    assign entry_load = ready_q & ~flush & (write_pointer == 1'(entry));

    grc_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_enable),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      line_id_q <= lr_line_id;
      data_q    <= lr_data;
    end

    assign entry_line_id[entry] = line_id_q;
    assign entry_data[entry]    = data_q;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid   <= 2'b00;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
    end else begin
      if (push) begin
        entry_valid[write_pointer] <= 1'b1;
        write_pointer              <= ~write_pointer;
      end
      if (line_pop) begin
        entry_valid[read_pointer] <= 1'b0;
        read_pointer              <= ~read_pointer;
      end
    end
  end

`ifndef SYNTHESIS
  // ready_q is high only in cycles in which at most one entry holds a line, the one under the read pointer,
  // so the entry under the write pointer is free whenever its gate opens
  bit reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end else if (reset_seen && ready_q && !flush) begin
      assert (!entry_valid[write_pointer])
        else $error("intake: entry %0d loaded while it holds a line", write_pointer);
    end
  end
`endif

  // list read
  assign list_read_enable  = line_pop;
  assign list_read_address = head_line_id;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= line_pop | (stage1_valid & ~stage2_free);
    end
  end

  always_ff @(posedge clk) begin
    if (line_pop) begin
      stage1_line_id <= head_line_id;
      stage1_list_ok <= head_list_ok;
    end
  end

  // list register
  logic list_clock;

  grc_clock_gate u_list_gate (
    .clk         (clk),
    .enable      (stage2_load),
    .test_enable (scan_enable),
    .gated_clk   (list_clock)
  );

  always_ff @(posedge list_clock) begin
    stage2_list    <= list_read_data[LIST_BITS-1:16];
    stage2_line_id <= stage1_line_id;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage2_load | (stage2_valid & ~stage2_done);
    end
  end

  assign stage2_pending = stage1_list_ok ? list_read_data[15:0] : 16'h0000;

  // list-valid bits
  for (genvar group = 0; group < 8; group++) begin : g_list_valid
    logic        group_enable;
    logic        group_clock;
    logic [15:0] bits_q;

    assign group_enable = reset
                        | (list_set & (list_set_line_id[6:4] == 3'(group)))
                        | (list_clear & (list_clear_line_id[6:4] == 3'(group)));

    grc_clock_gate u_gate (
      .clk         (clk),
      .enable      (group_enable),
      .test_enable (scan_enable),
      .gated_clk   (group_clock)
    );

    always_ff @(posedge group_clock) begin
      for (int bit_index = 0; bit_index < 16; bit_index++) begin
        if (reset) begin
          bits_q[bit_index] <= 1'b0;
        end else if (list_set && list_set_line_id == 7'(16 * group + bit_index)) begin
          bits_q[bit_index] <= 1'b1;
        end else if (list_clear && list_clear_line_id == 7'(16 * group + bit_index)) begin
          bits_q[bit_index] <= 1'b0;
        end
      end
    end

    assign list_valid_bits[16*group +: 16] = bits_q;
  end

  logic list_cleared;

  assign list_cleared = list_clear & list_valid_bits[list_clear_line_id];

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_list_count <= 8'd0;
    end else begin
      valid_list_count <= valid_list_count + {7'd0, list_set} - {7'd0, list_cleared};
    end
  end

  // events
  always_ff @(posedge clk) begin
    if (reset) begin
      line_accepted <= 1'b0;
      line_flushed  <= 1'b0;
      line_error    <= 1'b0;
    end else begin
      line_accepted <= push;
      line_flushed  <= accept & flush;
      line_error    <= line_pop & ~head_list_ok;
    end
  end

endmodule
