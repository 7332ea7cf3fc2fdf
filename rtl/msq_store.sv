// Store buffer and the store port output register.
module msq_store (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         scan_en,

  // ROWS FROM THE CROSSBAR
  input  logic         store_valid_next,  // store_valid of the next cycle
  input  logic         store_valid,
  input  logic         store_b,
  input  logic [511:0] row_data,
  input  logic [511:0] b_data,

  // PORT
  output logic         st_valid,
  output logic [511:0] st_data,
  input  logic         st_ready,

  output logic         credit_return
);

  // The output register is the eighth row covered by the eight credits.
  localparam int ROWS = 7;
  localparam int COLUMNS = 4;

  logic [511:0] row_in;
  logic [511:0] buffer [ROWS];
  logic [2:0]   write_ptr;
  logic [2:0]   write_ptr_next;
  logic [2:0]   read_ptr;
  logic [2:0]   count;
  logic         buffered;
  logic         move;
  logic         bypass;
  logic         push;
  logic         pop;
  logic         load_out;

  assign row_in = store_b ? b_data : row_data;
  assign buffered = count != 3'd0;
  assign move = ~st_valid | st_ready;
  assign bypass = move & ~buffered;
  assign push = store_valid & ~bypass;
  assign pop = move & buffered;
  assign load_out = move & (buffered | store_valid);

  // BUFFER
  // Every arriving row is written at write_ptr, also one that goes straight
  // to the output register, so the slot is known a cycle ahead and no gate
  // enable waits for st_ready. The eight credits let a row arrive only while
  // six or fewer are buffered, so the slot written never holds an unread row.
  always_comb begin
    write_ptr_next = write_ptr;
    if (store_valid)
      write_ptr_next = (write_ptr == 3'(ROWS - 1)) ? '0 : write_ptr + 3'd1;
  end

  for (genvar i = 0; i < ROWS; i++) begin : g_row
    for (genvar c = 0; c < COLUMNS; c++) begin : g_column
      logic         enable;
      logic         row_clk;
      logic [127:0] stored;

      // Keep stops synthesis from merging a row's four enable flops, which
      // are placed each beside its own column's gate.
      (* keep *)
      always_ff @(posedge clk) begin
        enable <= store_valid_next && write_ptr_next == 3'(i);
      end

      msq_clock_gate u_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (scan_en),
        .gated_clk   (row_clk)
      );

      always_ff @(posedge row_clk) begin
        stored <= row_in[128 * c +: 128];
      end

      assign buffer[i][128 * c +: 128] = stored;
    end
  end

  // POINTERS
  // A row that bypasses the buffer is read in the cycle it is written.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      write_ptr <= write_ptr_next;
      if (load_out)
        read_ptr <= (read_ptr == 3'(ROWS - 1)) ? '0 : read_ptr + 3'd1;
      count <= count + 3'(push) - 3'(pop);
    end
  end

  // OUTPUT REGISTER
  // st_ready is used unregistered: it only opens the output register's
  // clock gates and moves the read pointer.
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    logic         out_clk;
    logic [127:0] data_out;

    msq_clock_gate u_out_gate (
      .clk         (clk),
      .enable      (load_out),
      .test_enable (scan_en),
      .gated_clk   (out_clk)
    );

    always_ff @(posedge out_clk) begin
      data_out <= buffered ? buffer[read_ptr][128 * c +: 128] : row_in[128 * c +: 128];
    end

    assign st_data[128 * c +: 128] = data_out;
  end

  always_ff @(posedge clk) begin
    if (core_reset)
      st_valid <= 1'b0;
    else if (move)
      st_valid <= buffered | store_valid;
  end

  // Registered copy of the transfer for the credit
  always_ff @(posedge clk) begin
    if (core_reset)
      credit_return <= 1'b0;
    else
      credit_return <= st_valid & st_ready;
  end

endmodule
