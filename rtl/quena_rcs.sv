module quena_rcs #(
  parameter int NUM_CLASSES = 3
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          pclk,
  input  logic          presetn,

  input  logic          fp_in_valid,
  output logic          fp_in_ready,
  input  logic [127:0]  fp_in_desc,

  input  logic [7:0]    rc_valid,
  output logic [7:0]    rc_ready,
  input  logic [511:0]  rc_desc,
  input  logic [23:0]   rc_class,

  output logic          ms_valid,
  output logic [127:0]  ms_desc,
  output logic          ms_recirc,
  output logic [2:0]    ms_port,
  output logic [2:0]    ms_class,

  input  logic [11:0]   paddr,
  input  logic          psel,
  input  logic          penable,
  input  logic          pwrite,
  input  logic [31:0]   pwdata,
  output logic [31:0]   prdata,
  output logic          pready,
  output logic          pslverr,

  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);

  localparam int NUM_BUCKETS = 8 + 8 * NUM_CLASSES;

  logic                                 rst_ready;
  logic                                 rst;
  logic                                 prst;

  logic                                 fp_pop;
  logic [127:0]                         fp_head_desc;
  logic                                 prefetch_fill;
  logic [6:0]                           fp_fill;

  logic [7:0][NUM_CLASSES-1:0][63:0]    head_desc;
  logic [7:0][NUM_CLASSES-1:0]          head_loaded;
  logic [7:0]                           class_error;
  logic [7:0][NUM_CLASSES-1:0]          drop;
  logic [7:0][NUM_CLASSES-1:0][8:0]     queue_fill;

  logic [7:0][NUM_CLASSES-1:0]          class_pick;
  logic                                 grant_fp;
  logic [7:0]                           grant_port_select;
  logic [2:0]                           grant_port;
  logic [2:0]                           grant_class;
  logic                                 grant_conforming;
  logic                                 grant_idle;
  logic [NUM_BUCKETS-1:0]               debit;

  logic [NUM_BUCKETS-1:0]               eligible_hold;
  logic [NUM_BUCKETS-1:0]               eligible_debit;
  logic [7:0][NUM_CLASSES-1:0]          excess_allowed;
  logic [NUM_BUCKETS-1:0][15:0]         bucket_tokens;
  logic [NUM_BUCKETS-1:0]               bucket_eligible;

  logic [NUM_BUCKETS-1:0]               refill;
  logic [NUM_BUCKETS-1:0]               refill_next;
  logic [NUM_BUCKETS-1:0]               bucket_scheduled;
  logic                                 sweep_done;

  logic [NUM_BUCKETS-1:0][9:0]          cfg_interval;
  logic [NUM_BUCKETS-1:0][15:0]         cfg_quantum;
  logic [NUM_BUCKETS-1:0][7:0]          cfg_depth;
  logic [NUM_BUCKETS-1:0]               cfg_enable;
  logic [NUM_BUCKETS-1:0]               depth_write;
  logic [7:0]                           cfg_excess_enable;
  logic                                 cfg_mark_excess;

  logic                                 req;
  logic                                 req_write;
  logic [11:2]                          req_addr;
  logic [31:0]                          req_wdata;
  logic                                 ack;
  logic                                 ack_error;
  logic [31:0]                          ack_rdata;
  logic                                 core_ready;

  // chains are stitched in the layout
  assign scan_out = '0;

  // resets
  rcs_reset_sync u_reset_core (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .reset_early (rst_ready),
    .reset       (rst)
  );

  rcs_reset_sync u_reset_apb (
    .clk         (pclk),
    .reset_n_in  (presetn),
    .reset_early (),
    .reset       (prst)
  );

  // front panel
  rcs_fp_buffer u_fp_buffer (
    .clk           (clk),
    .rst_ready     (rst_ready),
    .rst           (rst),
    .scan_en       (scan_en),
    .fp_in_valid   (fp_in_valid),
    .fp_in_ready   (fp_in_ready),
    .fp_in_desc    (fp_in_desc),
    .pop           (fp_pop),
    .head_desc     (fp_head_desc),
    .prefetch_fill (prefetch_fill),
    .fill_level    (fp_fill)
  );

  // re-entry queues
  for (genvar p = 0; p < 8; p++) begin : gen_port
    rcs_requeue #(
      .NUM_CLASSES (NUM_CLASSES)
    ) u_requeue (
      .clk         (clk),
      .rst_ready   (rst_ready),
      .rst         (rst),
      .scan_en     (scan_en),
      .rc_valid    (rc_valid[p]),
      .rc_ready    (rc_ready[p]),
      .rc_desc     (rc_desc[64*p +: 64]),
      .rc_class    (rc_class[3*p +: 3]),
      .pop_valid   (grant_port_select[p]),
      .pop_class   (grant_class),
      .head_desc   (head_desc[p]),
      .head_loaded (head_loaded[p]),
      .class_error (class_error[p]),
      .drop        (drop[p]),
      .fill_level  (queue_fill[p])
    );
  end

  // slot grant
  rcs_arbiter #(
    .NUM_CLASSES (NUM_CLASSES)
  ) u_arbiter (
    .clk               (clk),
    .rst               (rst),
    .head_loaded       (head_loaded),
    .prefetch_fill     (prefetch_fill),
    .eligible_hold     (eligible_hold),
    .eligible_debit    (eligible_debit),
    .excess_allowed    (excess_allowed),
    .fp_pop            (fp_pop),
    .class_pick        (class_pick),
    .grant_fp          (grant_fp),
    .grant_port_select (grant_port_select),
    .grant_port        (grant_port),
    .grant_class       (grant_class),
    .grant_conforming  (grant_conforming),
    .grant_idle        (grant_idle),
    .debit             (debit)
  );

  // token buckets
  rcs_shaper #(
    .NUM_CLASSES (NUM_CLASSES)
  ) u_shaper (
    .clk               (clk),
    .rst               (rst),
    .cfg_quantum       (cfg_quantum),
    .cfg_depth         (cfg_depth),
    .cfg_enable        (cfg_enable),
    .depth_write       (depth_write),
    .cfg_excess_enable (cfg_excess_enable),
    .debit             (debit),
    .refill            (refill),
    .refill_next       (refill_next),
    .eligible_hold     (eligible_hold),
    .eligible_debit    (eligible_debit),
    .excess_allowed    (excess_allowed),
    .bucket_tokens     (bucket_tokens),
    .bucket_eligible   (bucket_eligible)
  );

  // refill wheel
  rcs_calendar #(
    .NUM_CLASSES (NUM_CLASSES)
  ) u_calendar (
    .clk              (clk),
    .rst              (rst),
    .cfg_interval     (cfg_interval),
    .cfg_enable       (cfg_enable),
    .refill           (refill),
    .refill_next      (refill_next),
    .bucket_scheduled (bucket_scheduled),
    .sweep_done       (sweep_done)
  );

  // match-stage output
  rcs_output #(
    .NUM_CLASSES (NUM_CLASSES)
  ) u_output (
    .clk               (clk),
    .rst_ready         (rst_ready),
    .head_desc         (head_desc),
    .class_pick        (class_pick),
    .fp_head_desc      (fp_head_desc),
    .grant_fp          (grant_fp),
    .grant_port_select (grant_port_select),
    .grant_port        (grant_port),
    .grant_class       (grant_class),
    .grant_conforming  (grant_conforming),
    .mark_excess       (cfg_mark_excess),
    .ms_valid          (ms_valid),
    .ms_desc           (ms_desc),
    .ms_recirc         (ms_recirc),
    .ms_port           (ms_port),
    .ms_class          (ms_class)
  );

  // registers
  rcs_regs #(
    .NUM_CLASSES (NUM_CLASSES)
  ) u_regs (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .req               (req),
    .req_write         (req_write),
    .req_addr          (req_addr),
    .req_wdata         (req_wdata),
    .ack               (ack),
    .ack_error         (ack_error),
    .ack_rdata         (ack_rdata),
    .core_ready        (core_ready),
    .cfg_interval      (cfg_interval),
    .cfg_quantum       (cfg_quantum),
    .cfg_depth         (cfg_depth),
    .cfg_enable        (cfg_enable),
    .depth_write       (depth_write),
    .cfg_excess_enable (cfg_excess_enable),
    .cfg_mark_excess   (cfg_mark_excess),
    .sweep_done        (sweep_done),
    .bucket_tokens     (bucket_tokens),
    .bucket_scheduled  (bucket_scheduled),
    .bucket_eligible   (bucket_eligible),
    .grant_fp_event    (grant_fp),
    .grant_port_event  (grant_port_select),
    .idle_event        (grant_idle),
    .class_error_event (class_error),
    .drop_event        (drop),
    .fp_fill           (fp_fill),
    .queue_fill        (queue_fill)
  );

  rcs_apb u_apb (
    .pclk       (pclk),
    .prst       (prst),
    .paddr      (paddr),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .req        (req),
    .req_write  (req_write),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .ack        (ack),
    .ack_error  (ack_error),
    .ack_rdata  (ack_rdata),
    .core_ready (core_ready)
  );

endmodule
