module grc_completion #(
  parameter  int NUM_BANKS = 16,
  localparam int ROWS      = (256 + NUM_BANKS - 1) / NUM_BANKS,
  localparam int VEC_CAP   = 128 / ROWS
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_enable,

  input  logic               update_act,
  input  logic               update_take,
  input  logic               update_last,
  input  logic [2:0]         update_vector,
  input  logic [4:0]         update_count,

  input  logic               pass_valid,
  input  logic [4:0]         pass_count,
  input  logic [2:0]         pass_vector,
  input  logic [6:0]         pass_line_id,
  input  logic               pass_last,

  input  logic               vector_done,
  input  logic [2:0]         vector_done_id,
  input  logic               queue_pop,

  output logic [VEC_CAP-1:0] vector_accepting,
  output logic               queue_valid,
  output logic [2:0]         queue_vector,
  output logic               list_clear,
  output logic [6:0]         list_clear_line_id,
  output logic               lf_valid,
  output logic [6:0]         lf_line_id,
  output logic [4:0]         element_count,
  output logic [3:0]         vectors_busy,
  output logic [3:0]         queue_count
);

  localparam logic [1:0] FREE     = 2'd0;
  localparam logic [1:0] OPEN     = 2'd1;
  localparam logic [1:0] CLOSED   = 2'd2;
  localparam logic [1:0] DRAINING = 2'd3;

  // write count stage
  logic       write_valid;
  logic [4:0] write_count;
  logic [2:0] write_vector;
  logic [6:0] write_line_id;
  logic       write_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= pass_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_count   <= pass_count;
    write_vector  <= pass_vector;
    write_line_id <= pass_line_id;
    write_last    <= pass_last;
  end

  // list-valid clear, same edge as the credit
  assign list_clear         = write_valid & write_last;
  assign list_clear_line_id = write_line_id;

  // line-free credit and touched vectors
  logic       touch_write;
  logic [2:0] touch_write_vector;
  logic       touch_close;
  logic [2:0] touch_close_vector;

  always_ff @(posedge clk) begin
    if (reset) begin
      lf_valid           <= 1'b0;
      lf_line_id         <= 7'd0;
      element_count      <= 5'd0;
      touch_write        <= 1'b0;
      touch_write_vector <= 3'd0;
      touch_close        <= 1'b0;
      touch_close_vector <= 3'd0;
    end else begin
      lf_valid           <= write_valid & write_last;
      if (write_valid && write_last) begin
        lf_line_id <= write_line_id;
      end
      element_count      <= write_valid ? write_count : 5'd0;
      touch_write        <= write_valid;
      touch_write_vector <= write_vector;
      touch_close        <= update_act & update_last;
      touch_close_vector <= update_vector;
    end
  end

  // vector state and counts
  logic [VEC_CAP-1:0][1:0] state;
  logic [VEC_CAP-1:0][8:0] listed;
  logic [VEC_CAP-1:0][8:0] written;
  logic       write_complete;
  logic       close_complete;
  logic [VEC_CAP-1:0] enqueue_hit;
  logic [VEC_CAP-1:0] freeing;

  // a vector completes only in the cycle after a write or a closing list touches it
  assign write_complete = touch_write
                        & (state[touch_write_vector] == CLOSED)
                        & (written[touch_write_vector] == listed[touch_write_vector]);
  assign close_complete = touch_close
                        & (state[touch_close_vector] == CLOSED)
                        & (written[touch_close_vector] == listed[touch_close_vector])
                        & ~(write_complete & (touch_write_vector == touch_close_vector));

  for (genvar vector = 0; vector < VEC_CAP; vector++) begin : g_vector
    logic vector_free;
    logic vector_update;
    logic vector_take;
    logic vector_write;
    logic vector_enable;
    logic vector_clock;
    logic [1:0] state_q;
    logic [8:0] listed_q;
    logic [8:0] written_q;
    logic [8:0] listed_base;

    assign vector_free   = vector_done & (vector_done_id == 3'(vector));
    assign vector_update = update_act & (update_vector == 3'(vector));
    assign vector_take   = update_take & (update_vector == 3'(vector));
    assign vector_write  = write_valid & (write_vector == 3'(vector));
    assign enqueue_hit[vector] = (write_complete & (touch_write_vector == 3'(vector)))
                               | (close_complete & (touch_close_vector == 3'(vector)));
    assign vector_enable = reset | vector_free | vector_update | vector_write | enqueue_hit[vector];

    grc_clock_gate u_gate (
      .clk         (clk),
      .enable      (vector_enable),
      .test_enable (scan_enable),
      .gated_clk   (vector_clock)
    );

    // a list accepted at the credit edge reopens the vector as it is freed
    assign listed_base = vector_free ? 9'd0 : listed_q;

    always_ff @(posedge vector_clock) begin
      if (reset) begin
        state_q   <= FREE;
        listed_q  <= 9'd0;
        written_q <= 9'd0;
      end else begin
        if (enqueue_hit[vector]) begin
          state_q <= DRAINING;
        end else if (vector_update) begin
          state_q <= update_last ? CLOSED : OPEN;
        end else if (vector_free) begin
          state_q <= FREE;
        end
        if (vector_take) begin
          listed_q <= listed_base + 9'(update_count);
        end else if (vector_free) begin
          listed_q <= 9'd0;
        end
        if (vector_free) begin
          written_q <= 9'd0;
        end else if (vector_write) begin
          written_q <= written_q + 9'(write_count);
        end
      end
    end

    assign state[vector]   = state_q;
    assign listed[vector]  = listed_q;
    assign written[vector] = written_q;

    assign freeing[vector]          = vector_free;
    assign vector_accepting[vector] = (state_q == FREE) | (state_q == OPEN) | vector_free;
  end

  always_comb begin
    vectors_busy = 4'd0;
    for (int vector = 0; vector < VEC_CAP; vector++) begin
      vectors_busy = vectors_busy + {3'd0, (state[vector] != FREE) & ~freeing[vector]};
    end
  end

  // drain queue, a write completion ahead of a closing list
  logic [2:0] queue_entry [8];
  logic [2:0] queue_head;
  logic [2:0] queue_tail;
  logic       queue_clock;
  logic [1:0] push_count;

  assign push_count = {1'b0, write_complete} + {1'b0, close_complete};

  grc_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (write_complete | close_complete),
    .test_enable (scan_enable),
    .gated_clk   (queue_clock)
  );

  always_ff @(posedge queue_clock) begin
    if (write_complete) begin
      queue_entry[queue_tail] <= touch_write_vector;
      if (close_complete) begin
        queue_entry[queue_tail + 3'd1] <= touch_close_vector;
      end
    end else begin
      queue_entry[queue_tail] <= touch_close_vector;
    end
  end

  // the pop comes late from dr_ready, so the values after a pop are formed and kept before it selects
  (* keep *) logic [2:0] head_step;
  (* keep *) logic [3:0] count_kept;
  (* keep *) logic [3:0] count_taken;

  assign head_step = queue_head + 3'd1;

  always_comb begin
    if (write_complete && close_complete) begin
      count_kept  = queue_count + 4'd2;
      count_taken = queue_count + 4'd1;
    end else if (write_complete || close_complete) begin
      count_kept  = queue_count + 4'd1;
      count_taken = queue_count;
    end else begin
      count_kept  = queue_count;
      count_taken = queue_count - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_head  <= 3'd0;
      queue_tail  <= 3'd0;
      queue_count <= 4'd0;
    end else begin
      queue_head  <= queue_pop ? head_step : queue_head;
      queue_tail  <= queue_tail + {1'b0, push_count};
      queue_count <= queue_pop ? count_taken : count_kept;
    end
  end

  assign queue_valid  = queue_count != 4'd0;
  assign queue_vector = queue_entry[queue_head];

endmodule
