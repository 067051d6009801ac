module grant_spacing #(
  parameter int PORT = 0,
  parameter int HOLD = 3,
  localparam int NUM_CLASSES = 3,
  localparam int NUM_BUCKETS = 8 + 8 * NUM_CLASSES
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        rst_ready,
  input  logic                        rc_valid,
  input  logic [63:0]                 rc_desc,
  input  logic [2:0]                  rc_class,
  input  logic                        prefetch_fill,
  input  logic [NUM_BUCKETS-1:0]      eligible_hold,
  input  logic [NUM_BUCKETS-1:0]      eligible_debit,
  input  logic [7:0][NUM_CLASSES-1:0] excess_allowed,
  input  logic [7:0][NUM_CLASSES-1:0] other_loaded
);

  logic                        rc_ready;
  logic [NUM_CLASSES-1:0]      port_loaded;
  logic [7:0][NUM_CLASSES-1:0] head_loaded;
  logic [7:0]                  grant_port_select;
  logic [2:0]                  grant_class;

  for (genvar p = 0; p < 8; p++) begin : gen_loaded
    assign head_loaded[p] = p == PORT ? port_loaded : other_loaded[p];
  end

  rcs_requeue #(
    .NUM_CLASSES (NUM_CLASSES)
  ) u_requeue (
    .clk         (clk),
    .rst_ready   (rst_ready),
    .rst         (rst),
    .scan_en     (1'b0),
    .rc_valid    (rc_valid),
    .rc_ready    (rc_ready),
    .rc_desc     (rc_desc),
    .rc_class    (rc_class),
    .pop_valid   (grant_port_select[PORT]),
    .pop_class   (grant_class),
    .head_desc   (),
    .head_loaded (port_loaded),
    .class_error (),
    .drop        (),
    .fill_level  ()
  );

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
    .fp_pop            (),
    .class_pick        (),
    .grant_fp          (),
    .grant_port_select (grant_port_select),
    .grant_port        (),
    .grant_class       (grant_class),
    .grant_idle        (),
    .debit             ()
  );

  formal_clock u_clock (
    .clk (clk)
  );

  // both start in reset
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb
    if (!started)
      assume (rst && rst_ready);

  // at most one grant in flight
  always_comb
    if (started)
      assert ((u_arbiter.grant_matrix & (u_arbiter.grant_matrix - 1'b1)) == '0);

  // cycles since the last grant of each class of this port
  for (genvar c = 0; c < NUM_CLASSES; c++) begin : gen_class
    logic       arbiter_valid;
    logic       queue_valid;
    logic       queue_loaded;
    logic       landing;
    logic       granted;
    logic [3:0] since_grant = 4'd15;

    assign arbiter_valid = u_arbiter.head_valid[PORT][c];
    assign queue_valid = u_requeue.head_valid[c];
    assign queue_loaded = u_requeue.head_loaded[c];
    assign landing = u_requeue.reload_landing[c];
    assign granted = u_arbiter.grant_matrix[PORT][c];

    always_ff @(posedge clk)
      if (rst)
        since_grant <= 4'd15;
      else if (u_arbiter.grant[PORT][c])
        since_grant <= 4'd1;
      else if (since_grant != 4'd15)
        since_grant <= since_grant + 4'd1;

    // the arbiter's copy follows the queue's head one cycle late on a load
    // and one cycle early on a grant
    always_comb
      if (started) begin
        assert (arbiter_valid == (queue_valid && !queue_loaded && !granted));
        assert (!(queue_loaded && granted));
        assert (!granted || queue_valid);
        assert (!queue_loaded || queue_valid);
        assert (!landing || !queue_valid);
        assert (since_grant != 4'd0);
        assert (since_grant != 4'd1 || granted);
      end

    // the other ports' loads and every eligibility input are free, so this
    // holds whatever the shaper and the other queues do
    always_comb
      if (started && since_grant <= 4'(HOLD))
        assert (!arbiter_valid);
  end

endmodule
