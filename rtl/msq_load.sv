// Load beat buffer, load instruction queue and load writes.
module msq_load
  import msq_pkg::*;
(
  input  logic         clk,
  input  logic         core_reset,
  input  logic         ready_allowed,   // core out of reset next cycle
  input  logic         scan_en,
  input  logic [1:0]   hash_sel,

  // PORT
  input  logic         ld_valid,
  input  logic [511:0] ld_data,
  output logic         ld_ready,

  // LOAD INSTRUCTIONS
  input  logic         load_valid,
  input  load_t        load,
  output logic         load_full,
  input  logic         last_issue_valid,
  input  logic [3:0]   last_issue_cq,

  // WRITES
  input  logic [1:0]   acc_free,
  input  logic         op_free,
  output logic         load_acc_valid,
  output logic         load_op_valid,
  output logic         load_set,
  output logic [5:0]   load_addr,
  output logic [4:0]   load_index,
  output logic [511:0] load_data,
  output logic         load_done_valid,
  output logic [3:0]   load_done_cq,
  output logic         load_conflict
);

  // BEAT BUFFER
  // Beats are written straight from the pins into the entry after the last
  // one held, and count only when the registered valid confirms them.
  logic [511:0] beat [4];
  logic         valid_in;
  logic         ready_last;
  logic         arrived;
  logic [1:0]   write_ptr;
  logic [1:0]   read_ptr;
  logic [1:0]   capture_ptr;
  logic [2:0]   count;
  logic [2:0]   held;
  logic         beat_pop;

  assign arrived = valid_in & ready_last;
  assign capture_ptr = write_ptr + 2'(arrived);
  assign held = count + 3'(arrived);

  always_ff @(posedge clk) begin
    valid_in <= ld_valid;
  end

  for (genvar i = 0; i < 4; i++) begin : g_beat
    for (genvar c = 0; c < 4; c++) begin : g_column
      logic         beat_clk;
      logic [127:0] stored;

      msq_clock_gate u_gate (
        .clk         (clk),
        .enable      (ld_ready && capture_ptr == 2'(i)),
        .test_enable (scan_en),
        .gated_clk   (beat_clk)
      );

      always_ff @(posedge beat_clk) begin
        stored <= ld_data[128 * c +: 128];
      end

      assign beat[i][128 * c +: 128] = stored;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      ready_last <= 1'b0;
    end else begin
      write_ptr <= capture_ptr;
      read_ptr <= read_ptr + 2'(beat_pop);
      count <= held - 3'(beat_pop);
      ready_last <= ld_ready;
    end
  end

  // ready_allowed is low through reset and rises a cycle early
  always_ff @(posedge clk) begin
    ld_ready <= ready_allowed & (beat_pop ? (held + 3'(ld_ready) <= 3'd4) : (held + 3'(ld_ready) <= 3'd3));
  end

  // LOAD INSTRUCTION QUEUE
  load_t      entry [4];
  load_t      entry_kept [4];
  load_t      entry_temp;
  logic [1:0] entry_write;
  logic [1:0] entry_read;
  logic [2:0] entry_count;
  logic       inst_pop;

  assign load_full = entry_count[2];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      entry_temp = entry[i];
      entry_temp.reader_wait = entry_temp.reader_wait & ~(last_issue_valid & (entry_temp.reader_cq == last_issue_cq));
      entry_kept[i] = entry_temp;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      entry[i] <= (load_valid && entry_write == 2'(i)) ? load : entry_kept[i];
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      entry_write <= '0;
      entry_read <= '0;
      entry_count <= '0;
    end else begin
      entry_write <= entry_write + 2'(load_valid);
      entry_read <= entry_read + 2'(inst_pop);
      entry_count <= entry_count + 3'(load_valid) - 3'(inst_pop);
    end
  end

  // WRITE OF THE HEAD
  // A VLOAD writes two cycles or more after its register's last older
  // reader issued, which has then read the old value.
  load_t      current;
  logic       current_valid;
  logic [3:0] row;
  logic       beat_ready;
  logic       tile_beat;

  assign current = entry_kept[entry_read];
  assign current_valid = entry_count != 3'd0;
  assign beat_ready = current_valid & (held != 3'd0);
  assign tile_beat = beat_ready & current.tload;

  assign load_set = bank_set(hash_sel, current.target[0], row);
  assign load_addr = {current.target[2:1], row};
  assign load_index = current.target;
  assign load_data = beat[read_ptr];
  assign load_acc_valid = tile_beat & acc_free[load_set];
  assign load_op_valid = beat_ready & ~current.tload & op_free & ~current.reader_wait;
  assign beat_pop = load_acc_valid | load_op_valid;
  assign inst_pop = load_op_valid | (load_acc_valid & (row == 4'd15));

  always_ff @(posedge clk) begin
    if (core_reset || inst_pop)
      row <= '0;
    else
      row <= row + 4'(load_acc_valid);
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      load_done_valid <= 1'b0;
      load_conflict <= 1'b0;
    end else begin
      load_done_valid <= inst_pop;
      load_conflict <= tile_beat & ~acc_free[load_set];
    end
  end

  always_ff @(posedge clk) begin
    load_done_cq <= current.cq;
  end

endmodule
