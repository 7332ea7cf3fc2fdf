// Read crossbar register and the array port output register.
module msq_xbar (
  input  logic          clk,
  input  logic          core_reset,
  input  logic          scan_en,

  // BANK SLICES, bank b in bits of index b
  input  logic [1023:0] bank_acc,
  input  logic [511:0]  bank_b,
  input  logic [511:0]  bank_a,

  // SHADOW CONTROL
  input  logic [1:0]    slot_valid,
  input  logic [17:0]   slot_tag,
  input  logic          single_set,

  // ARRAY PORT
  output logic [1:0]    arr_rd_valid,
  output logic [1023:0] arr_rd_acc,
  output logic [511:0]  arr_rd_b,
  output logic [63:0]   arr_rd_a,
  output logic [17:0]   arr_rd_tag,

  // ROW AND REGISTER FOR STORES AND MOVES
  output logic [511:0]  row_data,
  output logic [511:0]  b_data
);

  // CROSSBAR REGISTER
  // Bank c and bank c+4 hold lanes 4c to 4c+3 of sets 0 and 1, and elements
  // 4c, 4c+1 and 4c+2, 4c+3 of the register. Only one bank drives each
  // slot's A element, so the eight are ORed.
  logic [1023:0] xbar_acc;
  logic [511:0]  xbar_b;
  logic [63:0]   xbar_a;
  logic [63:0]   a_any;

  always_comb begin
    a_any = '0;
    for (int b = 0; b < 8; b++) begin
      a_any = a_any | bank_a[64 * b +: 64];
    end
  end

  always_ff @(posedge clk) begin
    xbar_acc <= bank_acc;
    for (int c = 0; c < 4; c++) begin
      xbar_b[128 * c +: 64] <= bank_b[64 * c +: 64];
      xbar_b[128 * c + 64 +: 64] <= bank_b[64 * (c + 4) +: 64];
    end
    xbar_a <= a_any;
  end

  assign row_data = single_set ? xbar_acc[1023:512] : xbar_acc[511:0];
  assign b_data = xbar_b;

  // ARRAY PORT OUTPUT REGISTER
  // A slot's fields load only when it is valid and hold otherwise. Reset
  // closes the gates too, or the edge that clears a valid bit would still
  // load its slot. Each column's bits have their own gate, and a slot's A
  // element and tag, whose pins sit over the centre channel, have another.
  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic        a_tag_clk;
    logic [31:0] a_out;
    logic [8:0]  tag_out;

    for (genvar c = 0; c < 4; c++) begin : g_column
      logic         acc_clk;
      logic [127:0] acc_out;

      msq_clock_gate u_gate (
        .clk         (clk),
        .enable      (slot_valid[s] & ~core_reset),
        .test_enable (scan_en),
        .gated_clk   (acc_clk)
      );

      always_ff @(posedge acc_clk) begin
        acc_out <= xbar_acc[512 * s + 128 * c +: 128];
      end

      assign arr_rd_acc[512 * s + 128 * c +: 128] = acc_out;
    end

    msq_clock_gate u_a_tag_gate (
      .clk         (clk),
      .enable      (slot_valid[s] & ~core_reset),
      .test_enable (scan_en),
      .gated_clk   (a_tag_clk)
    );

    always_ff @(posedge a_tag_clk) begin
      a_out <= xbar_a[32 * s +: 32];
      tag_out <= slot_tag[9 * s +: 9];
    end

    assign arr_rd_a[32 * s +: 32] = a_out;
    assign arr_rd_tag[9 * s +: 9] = tag_out;
  end

  for (genvar c = 0; c < 4; c++) begin : g_column
    logic         b_clk;
    logic [127:0] b_out;

    msq_clock_gate u_b_gate (
      .clk         (clk),
      .enable      ((slot_valid != 2'b00) & ~core_reset),
      .test_enable (scan_en),
      .gated_clk   (b_clk)
    );

    always_ff @(posedge b_clk) begin
      b_out <= xbar_b[128 * c +: 128];
    end

    assign arr_rd_b[128 * c +: 128] = b_out;
  end

  always_ff @(posedge clk) begin
    if (core_reset)
      arr_rd_valid <= '0;
    else
      arr_rd_valid <= slot_valid;
  end

endmodule
