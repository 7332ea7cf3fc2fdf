// Configuration ring on ring_clk and its handshake with the core clock domain.
module msq_ring (
  input  logic       clk,
  input  logic       core_rst_n,
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       ring_in,
  input  logic       ring_shift,
  input  logic       ring_update,
  input  logic       ring_capture,
  output logic       ring_out,
  input  logic       pair_conflict,
  input  logic       load_conflict,
  output logic [1:0] hash_sel,
  output logic       dual_issue_en,
  output logic       mova_en,
  output logic       movv_en
);

  localparam logic [4:0]  HOLDING_DEFAULT = 5'b11100;  // movv, mova, dual issue on, hash 0
  localparam logic [37:0] CHAIN_DEFAULT = {33'd0, HOLDING_DEFAULT};
  localparam logic [2:0]  CAPTURE_WAIT = 3'd6;          // load at the edge that ends the eighth cycle after the port

  logic        acknowledge;
  logic [31:0] snapshot;

  // RING PORT REGISTER
  logic ring_in_port;
  logic shift_port;
  logic update_port;
  logic capture_port;

  always_ff @(posedge ring_clk) begin
    ring_in_port <= ring_in;
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      shift_port <= 1'b0;
      update_port <= 1'b0;
      capture_port <= 1'b0;
    end else begin
      shift_port <= ring_shift;
      update_port <= ring_update;
      capture_port <= ring_capture;
    end
  end

  // COMMAND DECODE
  logic        capture_pending;
  logic        do_update;
  logic        start_capture;

  assign do_update = update_port && !shift_port;
  assign start_capture = capture_port && !shift_port && !update_port && !capture_pending;

  // CAPTURE WINDOW
  logic       acknowledge_ring;
  logic [2:0] capture_wait;
  logic       acknowledge_low_seen;
  logic       capture_acked;
  logic       take_snapshot;
  logic       load_chain;

  msq_sync u_acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge),
    .q   (acknowledge_ring)
  );

  // The acknowledge counts only after it has been seen low inside the window, so a
  // level left over from the previous capture cannot pass for an answer
  assign take_snapshot = capture_pending && acknowledge_low_seen && acknowledge_ring && !capture_acked;
  assign load_chain = capture_pending && (capture_wait == '0);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      capture_pending <= 1'b0;
      capture_wait <= '0;
      acknowledge_low_seen <= 1'b0;
      capture_acked <= 1'b0;
    end else if (start_capture) begin
      capture_pending <= 1'b1;
      capture_wait <= CAPTURE_WAIT;
      acknowledge_low_seen <= 1'b0;
      capture_acked <= 1'b0;
    end else if (capture_pending) begin
      if (load_chain)
        capture_pending <= 1'b0;
      else
        capture_wait <= capture_wait - 3'd1;
      if (!acknowledge_ring)
        acknowledge_low_seen <= 1'b1;
      if (take_snapshot)
        capture_acked <= 1'b1;
    end
  end

  // SNAPSHOT COPY
  // The core holds its snapshot from its answer until the request falls after the load
  logic [31:0] snapshot_ring;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n)
      snapshot_ring <= '0;
    else if (take_snapshot)
      snapshot_ring <= snapshot;
  end

  // CHAIN AND HOLDING REGISTERS
  logic [37:0] chain;
  logic [4:0]  holding;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n)
      chain <= CHAIN_DEFAULT;
    else if (load_chain)
      chain <= {snapshot_ring, capture_acked, holding};
    else if (shift_port)
      chain <= {ring_in_port, chain[37:1]};
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n)
      holding <= HOLDING_DEFAULT;
    else if (do_update)
      holding <= chain[4:0];
  end

  assign ring_out = chain[0];

  // CORE CONFIGURATION
  // Sampling runs through core reset, so the enables match the ring when the reset ends
  logic [4:0] holding_core;
  logic [4:0] holding_sample;
  logic [4:0] config_core;

  msq_sync #(
    .WIDTH (5)
  ) u_holding_sync (
    .clk (clk),
    .d   (holding),
    .q   (holding_core)
  );

  always_ff @(posedge clk) begin
    holding_sample <= holding_core;
    if (holding_core == holding_sample)
      config_core <= holding_core;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      hash_sel <= config_core[1:0];
  end

  assign dual_issue_en = config_core[2];
  assign mova_en = config_core[3];
  assign movv_en = config_core[4];

  // CONFLICT COUNTERS
  // Each counter stops at its largest value, so a long interval between readings is not mistaken for a wrap
  logic [15:0] pair_count;
  logic [15:0] load_count;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      pair_count <= '0;
      load_count <= '0;
    end else begin
      if (pair_conflict && !(&pair_count))
        pair_count <= pair_count + 16'd1;
      if (load_conflict && !(&load_count))
        load_count <= load_count + 16'd1;
    end
  end

  // CAPTURE ANSWER
  // The request's last sample follows through core reset, so a request that rose
  // during reset is never answered and no request is answered twice. A snapshot
  // written in reset is never read, because the acknowledge stays low.
  logic request_core;
  logic request_core_last;
  logic answer;

  msq_sync u_request_sync (
    .clk (clk),
    .d   (capture_pending),
    .q   (request_core)
  );

  always_ff @(posedge clk) begin
    request_core_last <= request_core;
  end

  assign answer = request_core && !request_core_last;

  always_ff @(posedge clk) begin
    if (!core_rst_n)
      acknowledge <= 1'b0;
    else if (answer)
      acknowledge <= 1'b1;
    else if (!request_core)
      acknowledge <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (answer)
      snapshot <= {load_count, pair_count};
  end

endmodule
