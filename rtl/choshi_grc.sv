module choshi_grc #(
  parameter  int NUM_BANKS = 16,
  localparam int ROWS      = (256 + NUM_BANKS - 1) / NUM_BANKS,
  localparam int ROW_BITS  = (ROWS > 16) ? 5 : 4,
  localparam int VEC_CAP   = 128 / ROWS,
  localparam int LIST_BITS = 163 + 16 * ROW_BITS
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          hclk,
  input  logic          hresetn,
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out,

  input  logic          lr_valid,
  input  logic [6:0]    lr_line_id,
  input  logic [511:0]  lr_data,
  input  logic          lr_idle,
  output logic          lr_ready,

  input  logic          el_valid,
  input  logic [6:0]    el_line_id,
  input  logic [2:0]    el_vector_id,
  input  logic          el_last,
  input  logic [15:0]   el_rec_valid,
  input  logic [127:0]  el_rec_index,
  input  logic [63:0]   el_rec_offset,
  input  logic [15:0]   el_rec_size,
  output logic          el_ready,

  output logic          dr_valid,
  output logic [1023:0] dr_data,
  output logic [15:0]   dr_elem_valid,
  output logic [2:0]    dr_vector_id,
  output logic [3:0]    dr_group,
  input  logic          dr_ready,

  output logic          lf_valid,
  output logic [6:0]    lf_line_id,
  output logic          vd_valid,
  output logic [2:0]    vd_vector_id,

  input  logic          ahb_hsel,
  input  logic [31:0]   ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  input  logic [2:0]    ahb_hburst,
  input  logic [3:0]    ahb_hprot,
  input  logic [31:0]   ahb_hwdata,
  input  logic          ahb_hready,
  output logic          ahb_hreadyout,
  output logic [31:0]   ahb_hrdata,
  output logic          ahb_hresp
);

  // chains are stitched after placement
  assign scan_out = 16'd0;

  logic [78:0] unused_inputs;

  assign unused_inputs = {scan_in, ahb_haddr[31:8], ahb_haddr[1:0], ahb_htrans[0],
                          ahb_hsize, ahb_hburst, ahb_hprot, ahb_hwdata[31:6]};

  // resets
  logic core_reset;
  logic fabric_reset;
  logic port_hold;

  grc_reset_sync u_core_reset_sync (
    .clk       (clk),
    .reset_n   (rst_n),
    .test_mode (test_mode),
    .reset     (core_reset)
  );

  grc_reset_sync u_fabric_reset_sync (
    .clk       (hclk),
    .reset_n   (hresetn),
    .test_mode (test_mode),
    .reset     (fabric_reset)
  );

  // Held from the cycle in which the core reset is first asserted, so that ready and valid at the ports are
  // already low at the edge at which it acts. In test mode the reset follows its pin and acts at the next
  // edge, as before.
  assign port_hold = core_reset & ~test_mode;

  // nets between units
  logic                          line_enable;
  logic                          list_enable;
  logic                          drain_enable;
  logic                          flush;
  logic                          flush_next;

  logic                          list_write_pending;
  logic [6:0]                    list_write_line_id;
  logic                          list_set;
  logic [6:0]                    list_set_line_id;
  logic                          list_clear;
  logic [6:0]                    list_clear_line_id;
  logic [127:0]                  list_valid_bits;
  logic                          list_read_enable;
  logic [6:0]                    list_read_address;
  logic [LIST_BITS-1:0]          list_read_data;

  logic [511:0]                  head_data;
  logic                          line_pop;
  logic                          stage2_load;
  logic [15:0]                   stage2_pending;
  logic [6:0]                    stage2_line_id;
  logic [LIST_BITS-17:0]         stage2_list;
  logic                          stage2_done;

  logic                          update_act;
  logic                          update_take;
  logic                          update_last;
  logic [2:0]                    update_vector;
  logic [4:0]                    update_count;
  logic [VEC_CAP-1:0]            vector_accepting;

  logic                          pass_load;
  logic                          pass_valid;
  logic [NUM_BANKS-1:0]          pass_bank_valid;
  logic [NUM_BANKS*ROW_BITS-1:0] pass_row;
  logic [NUM_BANKS*4-1:0]        pass_offset;
  logic [NUM_BANKS-1:0]          pass_size;
  logic [2:0]                    pass_vector;
  logic [6:0]                    pass_line_id;
  logic                          pass_last;
  logic [4:0]                    pass_count;
  logic [511:0]                  word_bus;

  logic [NUM_BANKS-1:0]          write_enable;
  logic [NUM_BANKS*7-1:0]        write_address;
  logic [NUM_BANKS*64-1:0]       write_data;
  logic                          read_enable;
  logic [6:0]                    read_address;
  logic [NUM_BANKS*64-1:0]       read_data;
  logic [6:0]                    held_address;
  logic [NUM_BANKS-1:0]          drain_bits;
  logic [NUM_BANKS-1:0]          clear_low;
  logic [6:0]                    clear_low_address;
  logic [NUM_BANKS-1:0]          clear_high;
  logic [6:0]                    clear_high_address;

  logic                          queue_valid;
  logic [2:0]                    queue_vector;
  logic                          queue_pop;

  logic [1:0]                    buffer_count;
  logic [7:0]                    valid_list_count;
  logic [3:0]                    vectors_busy;
  logic [3:0]                    queue_count;
  logic [4:0]                    element_count;
  logic                          line_accepted;
  logic                          line_flushed;
  logic                          line_error;
  logic                          list_busy_error;
  logic                          list_closed_error;
  logic                          list_capacity_error;
  logic [NUM_BANKS-1:0]          double_write_error;
  logic [NUM_BANKS-1:0]          offset_error;

  logic                          request;
  logic [5:0]                    request_address;
  logic                          request_write;
  logic [5:0]                    request_data;
  logic                          acknowledge;
  logic [31:0]                   response_data;

  // line intake
  grc_intake #(
    .NUM_BANKS (NUM_BANKS)
  ) u_intake (
    .clk                (clk),
    .reset              (core_reset),
    .port_hold          (port_hold),
    .scan_enable        (scan_en),
    .lr_valid           (lr_valid),
    .lr_line_id         (lr_line_id),
    .lr_data            (lr_data),
    .lr_idle            (lr_idle),
    .lr_ready           (lr_ready),
    .line_enable        (line_enable),
    .flush              (flush),
    .flush_next         (flush_next),
    .list_write_pending (list_write_pending),
    .list_write_line_id (list_write_line_id),
    .list_set           (list_set),
    .list_set_line_id   (list_set_line_id),
    .list_clear         (list_clear),
    .list_clear_line_id (list_clear_line_id),
    .list_valid_bits    (list_valid_bits),
    .list_read_enable   (list_read_enable),
    .list_read_address  (list_read_address),
    .list_read_data     (list_read_data),
    .head_data          (head_data),
    .line_pop           (line_pop),
    .stage2_load        (stage2_load),
    .stage2_pending     (stage2_pending),
    .stage2_line_id     (stage2_line_id),
    .stage2_list        (stage2_list),
    .stage2_done        (stage2_done),
    .buffer_count       (buffer_count),
    .valid_list_count   (valid_list_count),
    .line_accepted      (line_accepted),
    .line_flushed       (line_flushed),
    .line_error         (line_error)
  );

  // element lists
  grc_list_store #(
    .NUM_BANKS (NUM_BANKS)
  ) u_list_store (
    .clk                   (clk),
    .reset                 (core_reset),
    .port_hold             (port_hold),
    .scan_enable           (scan_en),
    .el_valid              (el_valid),
    .el_line_id            (el_line_id),
    .el_vector_id          (el_vector_id),
    .el_last               (el_last),
    .el_rec_valid          (el_rec_valid),
    .el_rec_index          (el_rec_index),
    .el_rec_offset         (el_rec_offset),
    .el_rec_size           (el_rec_size),
    .el_ready              (el_ready),
    .list_enable           (list_enable),
    .flush_next            (flush_next),
    .list_valid_bits       (list_valid_bits),
    .vector_accepting      (vector_accepting),
    .list_write_pending    (list_write_pending),
    .list_write_line_id    (list_write_line_id),
    .list_set              (list_set),
    .list_set_line_id      (list_set_line_id),
    .read_enable           (list_read_enable),
    .read_address          (list_read_address),
    .read_data             (list_read_data),
    .update_act            (update_act),
    .update_take           (update_take),
    .update_last           (update_last),
    .update_vector         (update_vector),
    .update_count          (update_count),
    .error_line_busy       (list_busy_error),
    .error_vector_closed   (list_closed_error),
    .error_vector_capacity (list_capacity_error)
  );

  // line data
  grc_line_pipe u_line_pipe (
    .clk         (clk),
    .scan_enable (scan_en),
    .head_data   (head_data),
    .line_pop    (line_pop),
    .stage2_load (stage2_load),
    .pass_load   (pass_load),
    .word_bus    (word_bus)
  );

  // conflict resolver
  grc_resolver #(
    .NUM_BANKS (NUM_BANKS)
  ) u_resolver (
    .clk             (clk),
    .reset           (core_reset),
    .scan_enable     (scan_en),
    .stage2_line_id  (stage2_line_id),
    .stage2_list     (stage2_list),
    .stage2_load     (stage2_load),
    .stage2_pending  (stage2_pending),
    .stage2_done     (stage2_done),
    .pass_load       (pass_load),
    .pass_valid      (pass_valid),
    .pass_bank_valid (pass_bank_valid),
    .pass_row        (pass_row),
    .pass_offset     (pass_offset),
    .pass_size       (pass_size),
    .pass_vector     (pass_vector),
    .pass_line_id    (pass_line_id),
    .pass_last       (pass_last),
    .pass_count      (pass_count)
  );

  // bank slices
  grc_bank #(
    .NUM_BANKS (NUM_BANKS)
  ) u_bank [NUM_BANKS-1:0] (
    .clk                (clk),
    .reset              (core_reset),
    .scan_enable        (scan_en),
    .pass_valid         (pass_bank_valid),
    .pass_row           (pass_row),
    .pass_offset        (pass_offset),
    .pass_size          (pass_size),
    .pass_vector        (pass_vector),
    .word_bus           (word_bus),
    .write_enable       (write_enable),
    .write_address      (write_address),
    .write_data         (write_data),
    .held_address       (held_address),
    .drain_bit          (drain_bits),
    .clear_low          (clear_low),
    .clear_low_address  (clear_low_address),
    .clear_high         (clear_high),
    .clear_high_address (clear_high_address),
    .error_double       (double_write_error),
    .error_offset       (offset_error)
  );

  grc_staging #(
    .NUM_BANKS (NUM_BANKS)
  ) u_staging (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // vector completion
  grc_completion #(
    .NUM_BANKS (NUM_BANKS)
  ) u_completion (
    .clk                (clk),
    .reset              (core_reset),
    .scan_enable        (scan_en),
    .update_act         (update_act),
    .update_take        (update_take),
    .update_last        (update_last),
    .update_vector      (update_vector),
    .update_count       (update_count),
    .pass_valid         (pass_valid),
    .pass_count         (pass_count),
    .pass_vector        (pass_vector),
    .pass_line_id       (pass_line_id),
    .pass_last          (pass_last),
    .vector_done        (vd_valid),
    .vector_done_id     (vd_vector_id),
    .queue_pop          (queue_pop),
    .vector_accepting   (vector_accepting),
    .queue_valid        (queue_valid),
    .queue_vector       (queue_vector),
    .list_clear         (list_clear),
    .list_clear_line_id (list_clear_line_id),
    .lf_valid           (lf_valid),
    .lf_line_id         (lf_line_id),
    .element_count      (element_count),
    .vectors_busy       (vectors_busy),
    .queue_count        (queue_count)
  );

  // drain
  grc_drain #(
    .NUM_BANKS (NUM_BANKS)
  ) u_drain (
    .clk                (clk),
    .reset              (core_reset),
    .port_hold          (port_hold),
    .scan_enable        (scan_en),
    .drain_enable       (drain_enable),
    .queue_valid        (queue_valid),
    .queue_vector       (queue_vector),
    .queue_pop          (queue_pop),
    .read_enable        (read_enable),
    .read_address       (read_address),
    .read_data          (read_data),
    .held_address       (held_address),
    .drain_bits         (drain_bits),
    .clear_low          (clear_low),
    .clear_low_address  (clear_low_address),
    .clear_high         (clear_high),
    .clear_high_address (clear_high_address),
    .dr_valid           (dr_valid),
    .dr_data            (dr_data),
    .dr_elem_valid      (dr_elem_valid),
    .dr_vector_id       (dr_vector_id),
    .dr_group           (dr_group),
    .dr_ready           (dr_ready),
    .vd_valid           (vd_valid),
    .vd_vector_id       (vd_vector_id)
  );

  // registers
  grc_csr #(
    .NUM_BANKS (NUM_BANKS)
  ) u_csr (
    .clk                 (clk),
    .reset               (core_reset),
    .scan_enable         (scan_en),
    .request             (request),
    .request_address     (request_address),
    .request_write       (request_write),
    .request_data        (request_data),
    .acknowledge         (acknowledge),
    .response_data       (response_data),
    .line_enable         (line_enable),
    .list_enable         (list_enable),
    .drain_enable        (drain_enable),
    .line_accepted       (line_accepted),
    .line_flushed        (line_flushed),
    .line_error          (line_error),
    .list_busy_error     (list_busy_error),
    .list_closed_error   (list_closed_error),
    .list_capacity_error (list_capacity_error),
    .double_write_error  (double_write_error),
    .offset_error        (offset_error),
    .pass_valid          (pass_valid),
    .element_count       (element_count),
    .vector_done         (vd_valid),
    .valid_list_count    (valid_list_count),
    .vectors_busy        (vectors_busy),
    .queue_count         (queue_count),
    .buffer_count        (buffer_count),
    .flush               (flush)
  );

  grc_ahb_slave u_ahb_slave (
    .hclk            (hclk),
    .reset           (fabric_reset),
    .reset_n         (hresetn),
    .core_reset      (core_reset),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr[7:2]),
    .ahb_htrans      (ahb_htrans[1]),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hwdata      (ahb_hwdata[5:0]),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hresp       (ahb_hresp),
    .request         (request),
    .request_address (request_address),
    .request_write   (request_write),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .response_data   (response_data)
  );

endmodule
