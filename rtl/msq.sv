// Matrix instruction sequencer with its eight accumulator bank partitions.
module msq
  import msq_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  // INSTRUCTIONS
  input  logic          ins_valid,
  input  logic [63:0]   ins_data,
  output logic          ins_ready,

  // LOADS AND STORES
  input  logic          ld_valid,
  input  logic [511:0]  ld_data,
  output logic          ld_ready,
  output logic          st_valid,
  output logic [511:0]  st_data,
  input  logic          st_ready,

  // ARRAY
  output logic [1:0]    arr_rd_valid,
  output logic [1023:0] arr_rd_acc,
  output logic [511:0]  arr_rd_b,
  output logic [63:0]   arr_rd_a,
  output logic [17:0]   arr_rd_tag,
  input  logic [1:0]    arr_wb_valid,
  input  logic [1023:0] arr_wb_row,
  input  logic [13:0]   arr_wb_tag,

  // CONFIGURATION RING
  input  logic          ring_clk,
  input  logic          ring_rst_n,
  input  logic          ring_in,
  output logic          ring_out,
  input  logic          ring_shift,
  input  logic          ring_update,
  input  logic          ring_capture,

  // SCAN
  input  logic          scan_en,
  input  logic [36:0]   scan_in,
  output logic [36:0]   scan_out
);

  // CORE RESET
  // The core stays in reset for eight cycles after the synchronizer lets go,
  // so results of operands sent before the reset arrive while it is held.
  logic       core_sync_n;
  logic [2:0] hold_count;
  logic       hold_done;
  logic       core_reset;
  logic       ready_allowed;
  logic       bank_rst_n;

  msq_reset_sync u_core_reset (
    .clk    (clk),
    .arst_n (rst_n),
    .rst_n  (core_sync_n)
  );

  always_ff @(posedge clk) begin
    if (!core_sync_n) begin
      hold_count <= '0;
      hold_done <= 1'b0;
    end else begin
      hold_count <= hold_count + 3'(!hold_done);
      hold_done <= hold_done | (hold_count == 3'd7);
    end
  end

  assign core_reset = ~(core_sync_n & hold_done);
  assign ready_allowed = core_sync_n & (hold_done | (hold_count == 3'd7));

  always_ff @(posedge clk) begin
    bank_rst_n <= core_sync_n & hold_done;
  end

  // CONFIGURATION RING
  logic       ring_sync_n;
  logic [1:0] hash_sel;
  logic       dual_issue_en;
  logic       mova_en;
  logic       movv_en;
  logic       pair_conflict;
  logic       load_conflict;

  msq_reset_sync u_ring_reset (
    .clk    (ring_clk),
    .arst_n (ring_rst_n),
    .rst_n  (ring_sync_n)
  );

  msq_ring u_ring (
    .clk           (clk),
    .core_rst_n    (~core_reset),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_sync_n),
    .ring_in       (ring_in),
    .ring_shift    (ring_shift),
    .ring_update   (ring_update),
    .ring_capture  (ring_capture),
    .ring_out      (ring_out),
    .pair_conflict (pair_conflict),
    .load_conflict (load_conflict),
    .hash_sel      (hash_sel),
    .dual_issue_en (dual_issue_en),
    .mova_en       (mova_en),
    .movv_en       (movv_en)
  );

  // FRONT END
  logic        head_valid;
  logic [20:0] head_word;
  logic        head_take;
  logic        dec_valid;
  dec_t        dec;
  logic        dec_take;

  msq_ins_if u_ins_if (
    .clk           (clk),
    .core_reset    (core_reset),
    .ready_allowed (ready_allowed),
    .ins_valid     (ins_valid),
    .ins_data      (ins_data[20:0]),
    .ins_ready     (ins_ready),
    .head_valid    (head_valid),
    .head_word     (head_word),
    .head_take     (head_take)
  );

  msq_decode u_decode (
    .clk        (clk),
    .core_reset (core_reset),
    .head_valid (head_valid),
    .head_word  (head_word),
    .head_take  (head_take),
    .dec_valid  (dec_valid),
    .dec        (dec),
    .dec_take   (dec_take)
  );

  // RENAME AND COMMIT
  logic         seq_full;
  logic         load_full;
  logic         commit_full;
  logic [3:0]   commit_tail;
  logic         inst_valid;
  inst_t        inst;
  logic         load_valid;
  load_t        load;
  logic         alloc_valid;
  logic         alloc_displace;
  logic [2:0]   alloc_tile;
  logic         alloc_done;
  logic         tload_valid;
  logic [2:0]   tload_tile;
  logic [127:0] zero_flags;
  logic         retire_valid;
  logic [2:0]   retire_tile;
  logic         last_issue_valid;
  logic [3:0]   last_issue_cq;
  logic         single_done_valid;
  logic [3:0]   single_done_cq;
  logic         mop_done_valid;
  logic [3:0]   mop_done_cq;
  logic         load_done_valid;
  logic [3:0]   load_done_cq;

  // broadcast registers, which are where a write lands
  logic [1:0]    acc_valid;
  logic [11:0]   acc_addr;
  logic [1023:0] acc_data;
  logic          op_valid;
  logic [4:0]    op_index;
  logic [511:0]  op_data;

  msq_rename u_rename (
    .clk              (clk),
    .core_reset       (core_reset),
    .hash_sel         (hash_sel),
    .dec_valid        (dec_valid),
    .dec              (dec),
    .dec_take         (dec_take),
    .seq_full         (seq_full),
    .load_full        (load_full),
    .commit_full      (commit_full),
    .commit_tail      (commit_tail),
    .inst_valid       (inst_valid),
    .inst             (inst),
    .load_valid       (load_valid),
    .load             (load),
    .alloc_valid      (alloc_valid),
    .alloc_displace   (alloc_displace),
    .alloc_tile       (alloc_tile),
    .alloc_done       (alloc_done),
    .tload_valid      (tload_valid),
    .tload_tile       (tload_tile),
    .zero_flags       (zero_flags),
    .retire_valid     (retire_valid),
    .retire_tile      (retire_tile),
    .acc_land_valid   (acc_valid),
    .acc_land_addr    (acc_addr),
    .op_land_valid    (op_valid),
    .op_land_index    (op_index),
    .last_issue_valid (last_issue_valid),
    .last_issue_cq    (last_issue_cq)
  );

  msq_commit u_commit (
    .clk               (clk),
    .core_reset        (core_reset),
    .alloc_valid       (alloc_valid),
    .alloc_displace    (alloc_displace),
    .alloc_tile        (alloc_tile),
    .alloc_done        (alloc_done),
    .tail              (commit_tail),
    .full              (commit_full),
    .mop_done_valid    (mop_done_valid),
    .mop_done_cq       (mop_done_cq),
    .single_done_valid (single_done_valid),
    .single_done_cq    (single_done_cq),
    .load_done_valid   (load_done_valid),
    .load_done_cq      (load_done_cq),
    .retire_valid      (retire_valid),
    .retire_tile       (retire_tile)
  );

  // ISSUE
  logic credit_return;
  logic issue_head;
  logic issue_next;
  uop_t head;
  uop_t next;

  msq_issue u_issue (
    .clk              (clk),
    .core_reset       (core_reset),
    .hash_sel         (hash_sel),
    .dual_issue_en    (dual_issue_en),
    .mova_en          (mova_en),
    .movv_en          (movv_en),
    .inst_valid       (inst_valid),
    .inst             (inst),
    .inst_full        (seq_full),
    .tload_valid      (tload_valid),
    .tload_tile       (tload_tile),
    .zero_flags       (zero_flags),
    .acc_land_valid   (acc_valid),
    .acc_land_addr    (acc_addr),
    .op_land_valid    (op_valid),
    .op_land_index    (op_index),
    .write_busy       ((acc_valid != 2'b00) | op_valid),
    .credit_return    (credit_return),
    .issue_head       (issue_head),
    .issue_next       (issue_next),
    .head             (head),
    .next             (next),
    .last_issue_valid (last_issue_valid),
    .last_issue_cq    (last_issue_cq),
    .pair_conflict    (pair_conflict)
  );

  // BANK REQUESTS
  logic [1:0]  rd_acc_valid;
  logic [11:0] rd_acc_addr;
  logic [1:0]  rd_acc_zero;
  logic        rd_b_valid;
  logic [4:0]  rd_b_index;
  logic        rd_a_valid;
  logic [4:0]  rd_a_index;
  logic [31:0] rd_a_select;
  logic [1:0]  slot_valid;
  logic [17:0] slot_tag;
  logic        store_valid_next;
  logic        store_valid;
  logic        store_b;
  logic        mova_valid;
  logic        movv_valid;
  logic        single_set;
  logic [5:0]  single_addr;
  logic [4:0]  mova_index;

  msq_req u_req (
    .clk               (clk),
    .core_reset        (core_reset),
    .issue_head        (issue_head),
    .issue_next        (issue_next),
    .head              (head),
    .next              (next),
    .acc_valid         (rd_acc_valid),
    .acc_addr          (rd_acc_addr),
    .acc_zero          (rd_acc_zero),
    .b_valid           (rd_b_valid),
    .b_index           (rd_b_index),
    .a_valid           (rd_a_valid),
    .a_index           (rd_a_index),
    .a_select          (rd_a_select),
    .slot_valid        (slot_valid),
    .slot_tag          (slot_tag),
    .store_valid_next  (store_valid_next),
    .store_valid       (store_valid),
    .store_b           (store_b),
    .mova_valid        (mova_valid),
    .movv_valid        (movv_valid),
    .single_set        (single_set),
    .single_addr       (single_addr),
    .mova_index        (mova_index),
    .single_done_valid (single_done_valid),
    .single_done_cq    (single_done_cq),
    .mop_done_valid    (mop_done_valid),
    .mop_done_cq       (mop_done_cq)
  );

  // CROSSBAR
  logic [1023:0] bank_acc;
  logic [511:0]  bank_b;
  logic [511:0]  bank_a;
  logic [511:0]  row_data;
  logic [511:0]  b_data;

  msq_xbar u_xbar (
    .clk          (clk),
    .core_reset   (core_reset),
    .scan_en      (scan_en),
    .bank_acc     (bank_acc),
    .bank_b       (bank_b),
    .bank_a       (bank_a),
    .slot_valid   (slot_valid),
    .slot_tag     (slot_tag),
    .single_set   (single_set),
    .arr_rd_valid (arr_rd_valid),
    .arr_rd_acc   (arr_rd_acc),
    .arr_rd_b     (arr_rd_b),
    .arr_rd_a     (arr_rd_a),
    .arr_rd_tag   (arr_rd_tag),
    .row_data     (row_data),
    .b_data       (b_data)
  );

  // WRITE-BACK AND LOADS
  logic [1:0]   acc_free;
  logic         op_free;
  logic         load_acc_valid;
  logic         load_op_valid;
  logic         load_set;
  logic [5:0]   load_addr;
  logic [4:0]   load_index;
  logic [511:0] load_data;

  msq_wb u_wb (
    .clk            (clk),
    .core_reset     (core_reset),
    .arr_wb_valid   (arr_wb_valid),
    .arr_wb_row     (arr_wb_row),
    .arr_wb_addr    ({arr_wb_tag[12:7], arr_wb_tag[5:0]}),
    .movv_valid     (movv_valid),
    .mova_valid     (mova_valid),
    .single_set     (single_set),
    .single_addr    (single_addr),
    .mova_index     (mova_index),
    .row_data       (row_data),
    .b_data         (b_data),
    .acc_free       (acc_free),
    .op_free        (op_free),
    .load_acc_valid (load_acc_valid),
    .load_op_valid  (load_op_valid),
    .load_set       (load_set),
    .load_addr      (load_addr),
    .load_index     (load_index),
    .load_data      (load_data),
    .acc_valid      (acc_valid),
    .acc_addr       (acc_addr),
    .acc_data       (acc_data),
    .op_valid       (op_valid),
    .op_index       (op_index),
    .op_data        (op_data)
  );

  msq_load u_load (
    .clk              (clk),
    .core_reset       (core_reset),
    .ready_allowed    (ready_allowed),
    .scan_en          (scan_en),
    .hash_sel         (hash_sel),
    .ld_valid         (ld_valid),
    .ld_data          (ld_data),
    .ld_ready         (ld_ready),
    .load_valid       (load_valid),
    .load             (load),
    .load_full        (load_full),
    .last_issue_valid (last_issue_valid),
    .last_issue_cq    (last_issue_cq),
    .acc_free         (acc_free),
    .op_free          (op_free),
    .load_acc_valid   (load_acc_valid),
    .load_op_valid    (load_op_valid),
    .load_set         (load_set),
    .load_addr        (load_addr),
    .load_index       (load_index),
    .load_data        (load_data),
    .load_done_valid  (load_done_valid),
    .load_done_cq     (load_done_cq),
    .load_conflict    (load_conflict)
  );

  msq_store u_store (
    .clk              (clk),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .store_valid_next (store_valid_next),
    .store_valid      (store_valid),
    .store_b          (store_b),
    .row_data         (row_data),
    .b_data           (b_data),
    .st_valid         (st_valid),
    .st_data          (st_data),
    .st_ready         (st_ready),
    .credit_return    (credit_return)
  );

  // BANKS
  // Bank b serves set b/4 and column b%4: accumulator lanes 4c to 4c+3, and
  // register elements 4c, 4c+1 in the north row and 4c+2, 4c+3 in the south.
  msq_bank u_bank0 (
    .clk          (clk),
    .rst_n        (bank_rst_n),
    .rd_acc_valid (rd_acc_valid[0]),
    .rd_acc_addr  (rd_acc_addr[5:0]),
    .rd_acc_zero  (rd_acc_zero[0]),
    .rd_b_valid   (rd_b_valid),
    .rd_b_index   (rd_b_index),
    .rd_a_valid   (rd_a_valid),
    .rd_a_index   (rd_a_index),
    .rd_a_select  (rd_a_select[3:0]),
    .wr_acc_valid (acc_valid[0]),
    .wr_acc_addr  (acc_addr[5:0]),
    .wr_acc_data  (acc_data[127:0]),
    .wr_op_valid  (op_valid),
    .wr_op_index  (op_index),
    .wr_op_data   (op_data[63:0]),
    .rd_acc_data  (bank_acc[127:0]),
    .rd_b_data    (bank_b[63:0]),
    .rd_a_data    (bank_a[63:0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:0]),
    .scan_out     (scan_out[3:0])
  );

  msq_bank u_bank1 (
    .clk          (clk),
    .rst_n        (bank_rst_n),
    .rd_acc_valid (rd_acc_valid[0]),
    .rd_acc_addr  (rd_acc_addr[5:0]),
    .rd_acc_zero  (rd_acc_zero[0]),
    .rd_b_valid   (rd_b_valid),
    .rd_b_index   (rd_b_index),
    .rd_a_valid   (rd_a_valid),
    .rd_a_index   (rd_a_index),
    .rd_a_select  (rd_a_select[7:4]),
    .wr_acc_valid (acc_valid[0]),
    .wr_acc_addr  (acc_addr[5:0]),
    .wr_acc_data  (acc_data[255:128]),
    .wr_op_valid  (op_valid),
    .wr_op_index  (op_index),
    .wr_op_data   (op_data[191:128]),
    .rd_acc_data  (bank_acc[255:128]),
    .rd_b_data    (bank_b[127:64]),
    .rd_a_data    (bank_a[127:64]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:4]),
    .scan_out     (scan_out[7:4])
  );

  msq_bank u_bank2 (
    .clk          (clk),
    .rst_n        (bank_rst_n),
    .rd_acc_valid (rd_acc_valid[0]),
    .rd_acc_addr  (rd_acc_addr[5:0]),
    .rd_acc_zero  (rd_acc_zero[0]),
    .rd_b_valid   (rd_b_valid),
    .rd_b_index   (rd_b_index),
    .rd_a_valid   (rd_a_valid),
    .rd_a_index   (rd_a_index),
    .rd_a_select  (rd_a_select[11:8]),
    .wr_acc_valid (acc_valid[0]),
    .wr_acc_addr  (acc_addr[5:0]),
    .wr_acc_data  (acc_data[383:256]),
    .wr_op_valid  (op_valid),
    .wr_op_index  (op_index),
    .wr_op_data   (op_data[319:256]),
    .rd_acc_data  (bank_acc[383:256]),
    .rd_b_data    (bank_b[191:128]),
    .rd_a_data    (bank_a[191:128]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:8]),
    .scan_out     (scan_out[11:8])
  );

  msq_bank u_bank3 (
    .clk          (clk),
    .rst_n        (bank_rst_n),
    .rd_acc_valid (rd_acc_valid[0]),
    .rd_acc_addr  (rd_acc_addr[5:0]),
    .rd_acc_zero  (rd_acc_zero[0]),
    .rd_b_valid   (rd_b_valid),
    .rd_b_index   (rd_b_index),
    .rd_a_valid   (rd_a_valid),
    .rd_a_index   (rd_a_index),
    .rd_a_select  (rd_a_select[15:12]),
    .wr_acc_valid (acc_valid[0]),
    .wr_acc_addr  (acc_addr[5:0]),
    .wr_acc_data  (acc_data[511:384]),
    .wr_op_valid  (op_valid),
    .wr_op_index  (op_index),
    .wr_op_data   (op_data[447:384]),
    .rd_acc_data  (bank_acc[511:384]),
    .rd_b_data    (bank_b[255:192]),
    .rd_a_data    (bank_a[255:192]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:12]),
    .scan_out     (scan_out[15:12])
  );

  msq_bank u_bank4 (
    .clk          (clk),
    .rst_n        (bank_rst_n),
    .rd_acc_valid (rd_acc_valid[1]),
    .rd_acc_addr  (rd_acc_addr[11:6]),
    .rd_acc_zero  (rd_acc_zero[1]),
    .rd_b_valid   (rd_b_valid),
    .rd_b_index   (rd_b_index),
    .rd_a_valid   (rd_a_valid),
    .rd_a_index   (rd_a_index),
    .rd_a_select  (rd_a_select[19:16]),
    .wr_acc_valid (acc_valid[1]),
    .wr_acc_addr  (acc_addr[11:6]),
    .wr_acc_data  (acc_data[639:512]),
    .wr_op_valid  (op_valid),
    .wr_op_index  (op_index),
    .wr_op_data   (op_data[127:64]),
    .rd_acc_data  (bank_acc[639:512]),
    .rd_b_data    (bank_b[319:256]),
    .rd_a_data    (bank_a[319:256]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[19:16]),
    .scan_out     (scan_out[19:16])
  );

  msq_bank u_bank5 (
    .clk          (clk),
    .rst_n        (bank_rst_n),
    .rd_acc_valid (rd_acc_valid[1]),
    .rd_acc_addr  (rd_acc_addr[11:6]),
    .rd_acc_zero  (rd_acc_zero[1]),
    .rd_b_valid   (rd_b_valid),
    .rd_b_index   (rd_b_index),
    .rd_a_valid   (rd_a_valid),
    .rd_a_index   (rd_a_index),
    .rd_a_select  (rd_a_select[23:20]),
    .wr_acc_valid (acc_valid[1]),
    .wr_acc_addr  (acc_addr[11:6]),
    .wr_acc_data  (acc_data[767:640]),
    .wr_op_valid  (op_valid),
    .wr_op_index  (op_index),
    .wr_op_data   (op_data[255:192]),
    .rd_acc_data  (bank_acc[767:640]),
    .rd_b_data    (bank_b[383:320]),
    .rd_a_data    (bank_a[383:320]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[23:20]),
    .scan_out     (scan_out[23:20])
  );

  msq_bank u_bank6 (
    .clk          (clk),
    .rst_n        (bank_rst_n),
    .rd_acc_valid (rd_acc_valid[1]),
    .rd_acc_addr  (rd_acc_addr[11:6]),
    .rd_acc_zero  (rd_acc_zero[1]),
    .rd_b_valid   (rd_b_valid),
    .rd_b_index   (rd_b_index),
    .rd_a_valid   (rd_a_valid),
    .rd_a_index   (rd_a_index),
    .rd_a_select  (rd_a_select[27:24]),
    .wr_acc_valid (acc_valid[1]),
    .wr_acc_addr  (acc_addr[11:6]),
    .wr_acc_data  (acc_data[895:768]),
    .wr_op_valid  (op_valid),
    .wr_op_index  (op_index),
    .wr_op_data   (op_data[383:320]),
    .rd_acc_data  (bank_acc[895:768]),
    .rd_b_data    (bank_b[447:384]),
    .rd_a_data    (bank_a[447:384]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[27:24]),
    .scan_out     (scan_out[27:24])
  );

  msq_bank u_bank7 (
    .clk          (clk),
    .rst_n        (bank_rst_n),
    .rd_acc_valid (rd_acc_valid[1]),
    .rd_acc_addr  (rd_acc_addr[11:6]),
    .rd_acc_zero  (rd_acc_zero[1]),
    .rd_b_valid   (rd_b_valid),
    .rd_b_index   (rd_b_index),
    .rd_a_valid   (rd_a_valid),
    .rd_a_index   (rd_a_index),
    .rd_a_select  (rd_a_select[31:28]),
    .wr_acc_valid (acc_valid[1]),
    .wr_acc_addr  (acc_addr[11:6]),
    .wr_acc_data  (acc_data[1023:896]),
    .wr_op_valid  (op_valid),
    .wr_op_index  (op_index),
    .wr_op_data   (op_data[511:448]),
    .rd_acc_data  (bank_acc[1023:896]),
    .rd_b_data    (bank_b[511:448]),
    .rd_a_data    (bank_a[511:448]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[31:28]),
    .scan_out     (scan_out[31:28])
  );

  // The top's own chains are stitched after synthesis
  assign scan_out[36:32] = '0;

endmodule
