// Self-checking testbench of msq against the reference model's cases.
`timescale 1ns / 1ps

module msq_tb;

// LIMITS
localparam int INS_MAX = 1024;
localparam int LD_MAX = 1024;
localparam int OP_MAX = 4096;
localparam int ST_MAX = 1024;
localparam int SEG_MAX = 8;
localparam int IDLE_GAP = 40;          // cycles of silence before an idle-unit issue
localparam int STALL_LIMIT = 6000;     // cycles without progress while work is left
localparam int CYCLE_LIMIT = 200000;
localparam int LATENCY_LIMIT = 7;
localparam int ROW_REUSE = 13;         // issue of a write-back to issue of its reader
localparam int MOVE_HELD = 14;         // least gap behind a move that waits for an idle back end
localparam int MOVE_FREE = 12;         // most gap behind a move that does not
localparam int RESET_QUIET = 10;       // edges after rst_n rises that must still be quiet
localparam int RESET_READY = 12;       // edge after rst_n rises by which both readies are up
localparam logic [4:0] RING_DEFAULT = 5'b11100;
localparam int COUNT_TOP = 65535;      // where a conflict counter stops from release 1.1

// CLOCKS AND RESETS
logic clk;
logic ring_clk;
logic rst_n;
logic ring_rst_n;
real period_ns;
int high_ps;
int low_ps;

// DUT PORTS
logic ins_valid;
logic [63:0] ins_data;
logic ins_ready;
logic ld_valid;
logic [511:0] ld_data;
logic ld_ready;
logic st_valid;
logic [511:0] st_data;
logic st_ready;
logic [1:0] arr_rd_valid;
logic [1023:0] arr_rd_acc;
logic [511:0] arr_rd_b;
logic [63:0] arr_rd_a;
logic [17:0] arr_rd_tag;
logic [1:0] arr_wb_valid;
logic [1023:0] arr_wb_row;
logic [13:0] arr_wb_tag;
logic ring_in;
logic ring_out;
logic ring_shift;
logic ring_update;
logic ring_capture;
logic scan_en;
logic [36:0] scan_in;
logic [36:0] scan_out;

msq dut (
  .clk(clk),
  .rst_n(rst_n),
  .ins_valid(ins_valid),
  .ins_data(ins_data),
  .ins_ready(ins_ready),
  .ld_valid(ld_valid),
  .ld_data(ld_data),
  .ld_ready(ld_ready),
  .st_valid(st_valid),
  .st_data(st_data),
  .st_ready(st_ready),
  .arr_rd_valid(arr_rd_valid),
  .arr_rd_acc(arr_rd_acc),
  .arr_rd_b(arr_rd_b),
  .arr_rd_a(arr_rd_a),
  .arr_rd_tag(arr_rd_tag),
  .arr_wb_valid(arr_wb_valid),
  .arr_wb_row(arr_wb_row),
  .arr_wb_tag(arr_wb_tag),
  .ring_clk(ring_clk),
  .ring_rst_n(ring_rst_n),
  .ring_in(ring_in),
  .ring_out(ring_out),
  .ring_shift(ring_shift),
  .ring_update(ring_update),
  .ring_capture(ring_capture),
  .scan_en(scan_en),
  .scan_in(scan_in),
  .scan_out(scan_out)
);

// CASE DATA
string test;
logic [63:0] ins_mem [INS_MAX];
logic [511:0] ld_mem [LD_MAX];
logic [1087:0] op_mem [OP_MAX];      // {instruction, gap rule, tag, a, b, acc}
logic [511:0] st_mem [ST_MAX];
logic [255:0] seg_mem [SEG_MAX + 1];  // entry 0 holds the count
int seg_count;
int seg;

function automatic int seg_field(int index, int field);
  return int'(seg_mem[index + 1][16 * field +: 16]);
endfunction

function automatic int seg_ins_start(int index);
  return seg_field(index, 0);
endfunction

function automatic int seg_ins_end(int index);
  return seg_field(index, 0) + seg_field(index, 1);
endfunction

function automatic int seg_ld_start(int index);
  return seg_field(index, 2);
endfunction

function automatic int seg_ld_end(int index);
  return seg_field(index, 2) + seg_field(index, 3);
endfunction

function automatic int seg_op_start(int index);
  return seg_field(index, 4);
endfunction

function automatic int seg_op_end(int index);
  return seg_field(index, 4) + seg_field(index, 5);
endfunction

function automatic int seg_st_start(int index);
  return seg_field(index, 6);
endfunction

function automatic int seg_st_end(int index);
  return seg_field(index, 6) + seg_field(index, 7);
endfunction

function automatic logic [4:0] seg_config(int index);
  return seg_mem[index + 1][128 +: 5];
endfunction

function automatic int seg_pair_bound(int index);
  return seg_field(index, 9);
endfunction

function automatic int seg_tile_load_beats(int index);
  return seg_field(index, 10);
endfunction

function automatic int seg_pair_exact(int index);
  return seg_field(index, 12);
endfunction

// TEST KNOBS
int ins_gap_max;        // random gap after each accepted word
bit ins_idle;           // offer a word only to an idle unit
int ld_delay_max;       // random delay after each accepted beat
int ld_fast_percent;    // share of beats offered with no delay
int st_mode;            // 0: random st_ready, 1: long stretches low
int st_percent;

// RANDOM NUMBERS
function automatic logic [31:0] xorshift(logic [31:0] x);
  logic [31:0] y;
  y = x;
  y = y ^ (y << 13);
  y = y ^ (y >> 17);
  y = y ^ (y << 5);
  return y;
endfunction

function automatic int below(logic [31:0] x, int n);
  return (n <= 0) ? 0 : int'(x % n);
endfunction

// FAILURE
int cycle;

task automatic fail(string what);
  $display("%0.3f ns, cycle %0d, test %s, segment %0d: %s", $realtime, cycle, test, seg, what);
  $display("BENCH FAIL");
  $error("%s", what);
  $finish;
endtask

// ARRAY STAND-IN
// Integer lanes in place of floating point: FP32 gives acc + a * b, BF16
// pairs give acc + a_lo * b_lo + 3 * a_hi * b_hi, each modulo 2^32, as in
// the reference model.
function automatic logic [511:0] array_row(logic [511:0] acc, logic [31:0] a, logic [511:0] b,
                                           logic fmt, logic zero_acc);
  logic [511:0] row;
  logic [31:0] base;
  logic [31:0] lane_b;
  logic [31:0] product;
  for (int lane = 0; lane < 16; lane++) begin
    base = zero_acc ? 32'd0 : acc[32 * lane +: 32];
    lane_b = b[32 * lane +: 32];
    if (fmt) begin
      product = 32'(a[15:0]) * 32'(lane_b[15:0]) + 32'd3 * 32'(a[31:16]) * 32'(lane_b[31:16]);
    end else begin
      product = a * lane_b;
    end
    row[32 * lane +: 32] = base + product;
  end
  return row;
endfunction

// Four result stages on clk. Not reset by rst_n, so results of operands sent
// before a core reset still arrive during it.
logic [1:0] result_valid [4];
logic [1023:0] result_row [4];
logic [13:0] result_tag [4];
logic [31:0] array_rng;

always @(posedge clk) begin
  array_rng <= xorshift(array_rng);
  for (int s = 0; s < 2; s++) begin
    if (arr_rd_valid[s]) begin
      result_row[0][512 * s +: 512] <= array_row(arr_rd_acc[512 * s +: 512], arr_rd_a[32 * s +: 32],
                                                 arr_rd_b, arr_rd_tag[9 * s + 8], arr_rd_tag[9 * s + 7]);
      result_tag[0][7 * s +: 7] <= arr_rd_tag[9 * s +: 7];
    end else begin
      result_row[0][512 * s +: 512] <= {16{array_rng}};
      result_tag[0][7 * s +: 7] <= array_rng[6:0];
    end
  end
  result_valid[0] <= arr_rd_valid;
  for (int k = 1; k < 4; k++) begin
    result_valid[k] <= result_valid[k - 1];
    result_row[k] <= result_row[k - 1];
    result_tag[k] <= result_tag[k - 1];
  end
end

assign arr_wb_valid = result_valid[3];
assign arr_wb_row = result_row[3];
assign arr_wb_tag = result_tag[3];

// LOOPED PROGRAM
// A looped program repeats its words from loop_start on, and its beats
// every LD_MAX, so that a run can be longer than the case memories.
int loop_start;
int loop_words;         // 0: no loop

function automatic int ins_slot(int ptr);
  if (loop_words == 0 || ptr < loop_start) begin
    return ptr;
  end
  return loop_start + (ptr - loop_start) % loop_words;
endfunction

function automatic int ld_slot(int ptr);
  return (loop_words == 0) ? ptr : ptr % LD_MAX;
endfunction

// INSTRUCTION SOURCE
// Restarts with rst_n: in reset it points at the next segment's first word
// and offers it as soon as rst_n rises. It offers no word from ins_stop on.
int ins_ptr;
int ins_end;
int ins_stop;
logic ins_offer;
int ins_wait;
logic [31:0] ins_rng;
int accept_cycle [INS_MAX];
int last_activity;
logic unit_idle;

assign unit_idle = (cycle - last_activity) >= IDLE_GAP;
assign ins_valid = ins_offer & rst_n;
assign ins_data = ins_offer ? ins_mem[ins_slot(ins_ptr)] : {ins_rng, ~ins_rng};

always @(posedge clk) begin
  int gap;
  ins_rng <= xorshift(ins_rng);
  if (!rst_n) begin
    ins_ptr <= seg_ins_start(seg);
    ins_end <= seg_ins_end(seg);
    ins_offer <= seg_ins_end(seg) > seg_ins_start(seg);
    ins_wait <= 0;
  end else if (ins_valid && ins_ready) begin
    accept_cycle[ins_slot(ins_ptr)] <= cycle;
    ins_ptr <= ins_ptr + 1;
    gap = below(ins_rng, ins_gap_max + 1);
    ins_offer <= (gap == 0) && !ins_idle && (ins_ptr + 1 < ins_end) && (ins_ptr + 1 < ins_stop);
    ins_wait <= gap;
  end else if (!ins_offer && ins_ptr < ins_end && ins_ptr < ins_stop) begin
    if (ins_wait > 0) begin
      ins_wait <= ins_wait - 1;
    end else if (!ins_idle || unit_idle) begin
      ins_offer <= 1'b1;
    end
  end
end

// L2 LOAD MODEL
int ld_ptr;
int ld_end;
logic ld_offer;
int ld_wait;
logic [31:0] ld_rng;

assign ld_valid = ld_offer & rst_n;
assign ld_data = ld_offer ? ld_mem[ld_slot(ld_ptr)] : {16{ld_rng}};

always @(posedge clk) begin
  int gap;
  ld_rng <= xorshift(ld_rng);
  if (!rst_n) begin
    ld_ptr <= seg_ld_start(seg);
    ld_end <= seg_ld_end(seg);
    ld_offer <= seg_ld_end(seg) > seg_ld_start(seg);
    ld_wait <= 0;
  end else if (ld_valid && ld_ready) begin
    ld_ptr <= ld_ptr + 1;
    gap = (below(ld_rng, 100) < ld_fast_percent) ? 0 : below(ld_rng >> 8, ld_delay_max + 1);
    ld_offer <= (gap == 0) && (ld_ptr + 1 < ld_end);
    ld_wait <= gap;
  end else if (!ld_offer && ld_ptr < ld_end) begin
    if (ld_wait > 0) begin
      ld_wait <= ld_wait - 1;
    end else begin
      ld_offer <= 1'b1;
    end
  end
end

// STORE SINK
int st_ptr;
int st_end;
logic st_accept;
int st_stretch;
logic [31:0] st_rng;
logic st_held;
logic [511:0] st_data_held;

assign st_ready = st_accept & rst_n;

always @(posedge clk) begin
  st_rng <= xorshift(st_rng);
  if (!rst_n) begin
    st_ptr <= seg_st_start(seg);
    st_end <= seg_st_end(seg);
    st_accept <= 1'b1;
    st_stretch <= 0;
    st_held <= 1'b0;
  end else begin
    if (st_held && (st_valid !== 1'b1 || st_data !== st_data_held)) begin
      fail("st_valid or st_data changed while st_ready was low");
    end
    if (st_valid && st_ready) begin
      if (st_ptr >= st_end) begin
        fail($sformatf("unexpected store beat %0h", st_data));
      end
      if (st_data !== st_mem[st_ptr]) begin
        fail($sformatf("store beat %0d of the segment: expected %0h got %0h",
                       st_ptr - seg_st_start(seg), st_mem[st_ptr], st_data));
      end
      st_ptr <= st_ptr + 1;
      stores_checked <= stores_checked + 1;
    end
    st_held <= st_valid && !st_ready;
    st_data_held <= st_data;
    if (st_mode == 1) begin
      if (st_stretch > 0) begin
        st_stretch <= st_stretch - 1;
      end else begin
        st_accept <= !st_accept;
        st_stretch <= st_accept ? 20 + below(st_rng, 61) : below(st_rng, 8);
      end
    end else begin
      st_accept <= below(st_rng, 100) < st_percent;
    end
  end
end

// OPERAND CHECKER
int op_ptr;
int op_end;
int dual_state;          // 0: known off, 1: known on, 2: changing
int pairs_seen;
int rows_seen;
int first_row_cycle;
int last_row_cycle;
int latency_max;
int last_operand_cycle;
int operands_checked;
int stores_checked;
bit latency_row_seen [2][64];
int row_read_cycle [2][64];
bit row_read_live [2][64];

function automatic string operand_text(logic [1087:0] entry);
  return $sformatf("instruction %0d (%0h) tag %03h", int'(entry[1087:1072]),
                   ins_mem[int'(entry[1087:1072])], entry[1064:1056]);
endfunction

task automatic check_operand(int slot, logic [1087:0] entry);
  logic [8:0] tag;
  logic [5:0] address;
  logic [511:0] acc;
  int latency;
  tag = arr_rd_tag[9 * slot +: 9];
  acc = arr_rd_acc[512 * slot +: 512];
  address = entry[1061:1056];
  if (tag !== entry[1064:1056]) begin
    fail($sformatf("slot %0d tag %03h, expected %s", slot, tag, operand_text(entry)));
  end
  if (arr_rd_a[32 * slot +: 32] !== entry[1055:1024]) begin
    fail($sformatf("slot %0d A %08h expected %08h, %s", slot, arr_rd_a[32 * slot +: 32],
                   entry[1055:1024], operand_text(entry)));
  end
  if (arr_rd_b !== entry[1023:512]) begin
    fail($sformatf("slot %0d B %0h expected %0h, %s", slot, arr_rd_b, entry[1023:512], operand_text(entry)));
  end
  if (acc !== entry[511:0]) begin
    fail($sformatf("slot %0d acc %0h expected %0h, %s", slot, acc, entry[511:0], operand_text(entry)));
  end

  // a row that is accumulated must not be read again before its write lands
  if (!tag[7]) begin
    if (row_read_live[slot][address] && cycle - row_read_cycle[slot][address] < ROW_REUSE) begin
      fail($sformatf("row %0d.%0d read %0d cycles after its last read, write in flight", slot, address,
                     cycle - row_read_cycle[slot][address]));
    end
  end
  row_read_cycle[slot][address] <= cycle;
  row_read_live[slot][address] <= 1'b1;

  // issue to array port, issue counted from acceptance on an idle unit
  if (test == "latency") begin
    latency = cycle - accept_cycle[int'(entry[1087:1072])] - 4 - int'(address[3:1]);
    if (latency > latency_max) begin
      latency_max = latency;
    end
    latency_row_seen[slot][address] = 1'b1;
  end
endtask

always @(posedge clk) begin
  logic [1087:0] first;
  logic [1087:0] second;
  cycle <= cycle + 1;
  if (!rst_n) begin
    op_ptr <= seg_op_start(seg);
    op_end <= seg_op_end(seg);
    for (int s = 0; s < 2; s++) begin
      for (int a = 0; a < 64; a++) begin
        row_read_live[s][a] <= 1'b0;
      end
    end
  end else if (arr_rd_valid != 2'b00 && loop_words == 0) begin
    last_operand_cycle <= cycle;
    operands_checked <= operands_checked + (arr_rd_valid == 2'b11 ? 2 : 1);
    if (op_mem[op_ptr][1071:1070] != 2'd0) begin
      $display("operand %0d cycles behind the previous one, after a move", cycle - last_operand_cycle);
    end
    if (op_mem[op_ptr][1071:1070] == 2'd1 && cycle - last_operand_cycle < MOVE_HELD) begin
      fail($sformatf("%s %0d cycles after the previous operand, behind a move with its enable clear",
                     operand_text(op_mem[op_ptr]), cycle - last_operand_cycle));
    end
    if (op_mem[op_ptr][1071:1070] == 2'd2 && cycle - last_operand_cycle > MOVE_FREE) begin
      fail($sformatf("%s %0d cycles after the previous operand, behind a move with its enable set",
                     operand_text(op_mem[op_ptr]), cycle - last_operand_cycle));
    end
    if (rows_seen == 0) begin
      first_row_cycle <= cycle;
    end
    last_row_cycle <= cycle;
    rows_seen <= rows_seen + (arr_rd_valid == 2'b11 ? 2 : 1);
    first = op_mem[op_ptr];
    if (arr_rd_valid == 2'b11) begin
      second = op_mem[op_ptr + 1];
      if (op_ptr + 1 >= op_end) begin
        fail("unexpected operand pair");
      end
      if (first[1087:1072] != second[1087:1072]) begin
        fail($sformatf("pair of different instructions: %s and %s", operand_text(first), operand_text(second)));
      end
      if (first[1062] == second[1062]) begin
        fail($sformatf("pair in one bank set: %s and %s", operand_text(first), operand_text(second)));
      end
      if (dual_state == 0) begin
        fail("pair sent with dual issue disabled");
      end
      if (dual_state == 1) begin
        pairs_seen <= pairs_seen + 1;
      end
      check_operand(int'(first[1062]), first);
      check_operand(int'(second[1062]), second);
      op_ptr <= op_ptr + 2;
    end else begin
      if (op_ptr >= op_end) begin
        fail("unexpected operand");
      end
      if (arr_rd_valid[first[1062]] !== 1'b1) begin
        fail($sformatf("operand in slot %0d, expected in slot %0d: %s", arr_rd_valid[1], first[1062],
                       operand_text(first)));
      end
      check_operand(int'(first[1062]), first);
      op_ptr <= op_ptr + 1;
    end
  end
end

// PORT RULES
// Invalid slots hold their fields, outputs stay quiet in reset, and control
// outputs are never unknown once reset has acted.
int reset_low_edges;
int since_rise;
bit hold_armed;
logic [1023:0] previous_acc;
logic [511:0] previous_b;
logic [63:0] previous_a;
logic [17:0] previous_tag;
int last_progress;
logic segment_done;

assign segment_done = (ins_ptr == ins_end) && (ld_ptr == ld_end) && (op_ptr == op_end) && (st_ptr == st_end);

always @(posedge clk) begin
  if (!rst_n) begin
    reset_low_edges <= reset_low_edges + 1;
    since_rise <= 0;
    if (reset_low_edges >= 1) begin
      hold_armed <= 1'b1;
    end
  end else begin
    reset_low_edges <= 0;
    if (since_rise < 1000000) begin
      since_rise <= since_rise + 1;
    end
  end

  // quiet in reset
  if ((!rst_n && reset_low_edges >= 1) || (rst_n && since_rise < RESET_QUIET && hold_armed)) begin
    if (ins_ready !== 1'b0 || ld_ready !== 1'b0 || st_valid !== 1'b0 || arr_rd_valid !== 2'b00) begin
      fail("ready or valid high while the core is in reset");
    end
  end

  // empty queues after reset, so both readies rise once the core is out
  if (rst_n && hold_armed && since_rise == RESET_READY - 1 && (ins_ready !== 1'b1 || ld_ready !== 1'b1)) begin
    fail($sformatf("ins_ready or ld_ready still low %0d cycles after rst_n rose", RESET_READY));
  end

  if (hold_armed) begin
    if ($isunknown({ins_ready, ld_ready, st_valid, arr_rd_valid})) begin
      fail("unknown control output");
    end
    for (int s = 0; s < 2; s++) begin
      if (!arr_rd_valid[s]) begin
        if (arr_rd_acc[512 * s +: 512] !== previous_acc[512 * s +: 512]) begin
          fail($sformatf("acc of invalid slot %0d changed", s));
        end
        if (arr_rd_tag[9 * s +: 9] !== previous_tag[9 * s +: 9]) begin
          fail($sformatf("tag of invalid slot %0d changed", s));
        end
        if (arr_rd_a[32 * s +: 32] !== previous_a[32 * s +: 32]) begin
          fail($sformatf("A element of invalid slot %0d changed", s));
        end
      end
    end
    if (arr_rd_valid == 2'b00 && arr_rd_b !== previous_b) begin
      fail("B changed with no slot valid");
    end
  end
  previous_acc <= arr_rd_acc;
  previous_b <= arr_rd_b;
  previous_a <= arr_rd_a;
  previous_tag <= arr_rd_tag;

  // progress watchdog
  if (rst_n && ((ins_valid && ins_ready) || (ld_valid && ld_ready) || (st_valid && st_ready) || arr_rd_valid != 2'b00)) begin
    last_progress <= cycle;
    last_activity <= cycle;
  end else if (!rst_n || segment_done) begin
    last_progress <= cycle;
  end
  if (cycle - last_progress > STALL_LIMIT) begin
    fail($sformatf("no progress for %0d cycles: %0d of %0d words, %0d of %0d beats, %0d of %0d operands, %0d of %0d stores",
                   STALL_LIMIT, ins_ptr - seg_ins_start(seg), seg_ins_end(seg) - seg_ins_start(seg),
                   ld_ptr - seg_ld_start(seg), seg_ld_end(seg) - seg_ld_start(seg),
                   op_ptr - seg_op_start(seg), seg_op_end(seg) - seg_op_start(seg),
                   st_ptr - seg_st_start(seg), seg_st_end(seg) - seg_st_start(seg)));
  end
  if (cycle > CYCLE_LIMIT) begin
    fail("watchdog: run too long");
  end
end

// RING PORT RULES
int ring_reset_edges;
bit ring_armed;

always @(posedge ring_clk) begin
  if (!ring_rst_n) begin
    ring_reset_edges <= ring_reset_edges + 1;
    ring_armed <= 1'b1;
  end else begin
    ring_reset_edges <= 0;
  end
end

always @(negedge ring_clk) begin
  if (!ring_rst_n && ring_reset_edges >= 1 && ring_out !== 1'b0) begin
    fail("ring_out high in ring reset");
  end
  if (ring_armed && $isunknown(ring_out)) begin
    fail("unknown ring_out");
  end
end

// CLOCKS
// clk takes +period_ns, split into whole picoseconds.
initial begin
  clk = 1'b0;
  if (!$value$plusargs("period_ns=%f", period_ns)) begin
    period_ns = 1.067;
  end
  high_ps = int'(period_ns * 500.0);
  low_ps = int'(period_ns * 1000.0) - high_ps;
  forever begin
    #(high_ps * 1ps) clk = 1'b1;
    #(low_ps * 1ps) clk = 1'b0;
  end
end

// Ring clock at 10 ns, started at an odd offset from clk.
initial begin
  ring_clk = 1'b0;
  #3.71ns;
  forever begin
    #5ns ring_clk = ~ring_clk;
  end
end

// CORE RESET
task automatic wait_cycles(int count);
  repeat (count) @(posedge clk);
endtask

// Assert rst_n between edges and hold it over `edges` rising edges. The
// sources and checkers move to segment `next` at the first edge in reset.
task automatic core_reset(int edges, int next);
  seg = next;
  @(posedge clk);
  #(period_ns * 0.37 * 1ns);
  rst_n = 1'b0;
  repeat (edges) @(posedge clk);
  #(period_ns * 0.41 * 1ns);
  rst_n = 1'b1;
endtask

task automatic wait_segment_done();
  @(posedge clk);
  while (!segment_done) begin
    @(posedge clk);
  end
  wait_cycles(60);
endtask

// CONFIGURATION RING
logic [4:0] holding;          // what the ring's holding registers hold
logic [31:0] ring_rng;

task automatic ring_cycles(int count);
  repeat (count) @(negedge ring_clk);
endtask

// Bits go in at negedges, so they are stable around each rising edge.
task automatic ring_shift_in(logic [37:0] pattern, bit with_others);
  for (int i = 0; i < 38; i++) begin
    @(negedge ring_clk);
    ring_shift = 1'b1;
    ring_in = pattern[i];
    ring_update = with_others;
    ring_capture = with_others;
  end
  @(negedge ring_clk);
  ring_shift = 1'b0;
  ring_in = 1'b0;
  ring_update = 1'b0;
  ring_capture = 1'b0;
endtask

// The core's enables follow a few core cycles after the holding registers,
// and pairs already issued are six cycles from the port.
task automatic settle_dual(logic value);
  ring_cycles(6);
  dual_state = int'(value);
endtask

task automatic ring_update_pulse(bit with_capture);
  ring_update = 1'b1;
  ring_capture = with_capture;
  @(negedge ring_clk);
  ring_update = 1'b0;
  ring_capture = 1'b0;
endtask

task automatic ring_write(logic [4:0] setting);
  ring_rng = xorshift(ring_rng);
  ring_shift_in({ring_rng, 1'b0, setting}, 1'b0);
  if (setting[2] != holding[2]) begin
    dual_state = 2;
  end
  ring_update_pulse(1'b0);
  holding = setting;
  settle_dual(setting[2]);
endtask

// Reads the chain slowly, one shift every three ring cycles, so that the
// result does not depend on how many registers ring_out and the ring inputs
// pass through. Bit 0 is read only when `from_zero` is set, because after a
// capture the first shift may come 9 cycles later, before ring_out settles.
// The feed goes back in, so the chain holds `feed` afterwards.
task automatic ring_read(bit from_zero, logic [37:0] feed, output logic [37:0] chain);
  chain = '0;
  if (from_zero) begin
    ring_cycles(3);
    chain[0] = ring_out;
  end
  for (int i = 0; i < 38; i++) begin
    ring_shift = 1'b1;
    ring_in = feed[i];
    @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_in = 1'b0;
    ring_cycles(2);
    if (i < 37) begin
      chain[i + 1] = ring_out;
    end
  end
endtask

// Capture at a negedge, then the first shift exactly 9 ring cycles after the
// cycle with ring_capture high.
// A second capture three cycles into the first must be ignored, or its load
// would land in the middle of the read.
task automatic ring_capture_read(bit twice, output logic [37:0] chain);
  @(negedge ring_clk);
  ring_capture = 1'b1;
  @(negedge ring_clk);
  ring_capture = 1'b0;
  if (twice) begin
    ring_cycles(2);
    ring_capture = 1'b1;
    @(negedge ring_clk);
    ring_capture = 1'b0;
    ring_cycles(5);
  end else begin
    ring_cycles(8);
  end
  ring_read(1'b0, 38'd0, chain);
endtask

int snapshot_pairs;
int snapshot_loads;

localparam int LOADS_ANY = 0;
localparam int LOADS_NONE = 1;
localparam int LOADS_SOME = 2;

task automatic capture_check(bit core_up, int pair_min, int pair_max, int loads_rule, bit twice = 1'b0);
  logic [37:0] chain;
  int pairs;
  int loads;
  ring_capture_read(twice, chain);
  pairs = int'(chain[21:6]);
  loads = int'(chain[37:22]);
  $display("capture: capture_ok %0d pair_conflicts %0d load_conflicts %0d", chain[5], pairs, loads);
  if (chain[4:1] !== holding[4:1]) begin
    fail($sformatf("captured configuration %b, holding registers %b", chain[4:1], holding[4:1]));
  end
  if (!core_up) begin
    if (chain[5] !== 1'b0) begin
      fail("capture_ok set for a capture during core reset");
    end
    if (pairs != snapshot_pairs || loads != snapshot_loads) begin
      fail("counters of a capture during core reset differ from the last snapshot");
    end
    return;
  end
  if (chain[5] !== 1'b1) begin
    fail("capture_ok clear with the core running");
  end
  if (pairs < pair_min || pairs > pair_max) begin
    fail($sformatf("pair_conflicts %0d outside %0d to %0d", pairs, pair_min, pair_max));
  end
  if (loads_rule == LOADS_NONE && loads != 0) begin
    fail($sformatf("load_conflicts %0d with no tile load", loads));
  end
  if (loads_rule == LOADS_SOME && loads == 0) begin
    fail("no load_conflicts with a tile load under write-back traffic");
  end
  snapshot_pairs = pairs;
  snapshot_loads = loads;
endtask

// Core reset with a capture two ring cycles into it. rst_n rises
// `release_cycles` ring cycles after the capture.
task automatic reset_with_capture(int next, int release_cycles);
  seg = next;
  @(posedge clk);
  #(period_ns * 0.37 * 1ns);
  rst_n = 1'b0;
  ring_cycles(2);
  fork
    begin
      ring_cycles(release_cycles + 1);
      @(posedge clk);
      #(period_ns * 0.41 * 1ns);
      rst_n = 1'b1;
    end
  join_none
  capture_check(1'b0, 0, 0, LOADS_ANY);
  wait (rst_n);
endtask

// SEGMENTS
task automatic next_segment(int edges);
  logic [4:0] setting;
  setting = seg_config(seg + 1);
  if (setting != holding) begin
    ring_write(setting);
    ring_cycles(3);
  end
  core_reset(edges, seg + 1);
  wait_cycles(20);
  dual_state = int'(holding[2]);
endtask

task automatic run_segments();
  wait_segment_done();
  while (seg + 1 < seg_count) begin
    next_segment(4);
    wait_segment_done();
  end
endtask

// Waits until a tile load and a store stream are half done and an operand
// has just left, so that a reset finds loads, stores and results in flight.
task automatic wait_mid_traffic(int beat_low, int beat_high);
  int limit;
  limit = cycle + 8000;
  forever begin
    @(posedge clk);
    if (ld_ptr - seg_ld_start(seg) >= beat_low && ld_ptr - seg_ld_start(seg) <= beat_high &&
        st_ptr > seg_st_start(seg) && st_ptr < seg_st_end(seg) && arr_rd_valid != 2'b00) begin
      $display("reset at cycle %0d: %0d beats and %0d stores taken, %0d operands sent", cycle,
               ld_ptr - seg_ld_start(seg), st_ptr - seg_st_start(seg), op_ptr - seg_op_start(seg));
      return;
    end
    if (cycle > limit) begin
      fail($sformatf("traffic never reached the reset point: %0d beats and %0d stores taken", ld_ptr - seg_ld_start(seg),
                     st_ptr - seg_st_start(seg)));
    end
  end
endtask

task automatic wait_operands(int count);
  while (op_ptr < seg_op_start(seg) + count) begin
    @(posedge clk);
  end
endtask

// SATURATION RUN
// Under hash 3 every row of a tile is in one bank set, so each row of an
// outer product but its last issues alone while its successor waits for the
// set: 15 pair conflicts an outer product. Runs of outer products take ZA0
// and ZA1 by turns, which stay on physical tiles 0 and 1 in bank sets 0 and
// 1. Each run carries a TLOAD into a tile of its own set (ZA2 or ZA3). That
// TLOAD waits behind the run's results and writes its rows only once the
// next run has moved to the other set, so the load counter counts in nearly
// every cycle as well.
localparam int RUN_OUTER_PRODUCTS = 11;
localparam int RUN_LOAD_AFTER = 5;        // outer products of a run ahead of its TLOAD
localparam int PROLOGUE_BEATS = 2;        // VLOAD of V0 and V1
localparam int PAIRS_PER_PRODUCT = 15;
localparam int TOP_MARGIN = 256;          // sure events past the top before the held value is read
localparam int FRONT_WORDS = 5;           // words taken and not yet renamed: skid queue and decode
localparam int ISSUED_UNSEEN = 8;         // rows that may have issued and not yet reached the array port
localparam int QUIET = 24;                // cycles after the last row by which both counts are still
localparam int NO_STOP = 32'h7fff_ffff;

localparam logic [3:0] OP_MOPA = 4'd1;
localparam logic [3:0] OP_TLOAD = 4'd4;
localparam logic [3:0] OP_VLOAD = 4'd6;

function automatic logic [63:0] instruction(logic [3:0] op, logic [1:0] tile, logic [4:0] va, logic [4:0] vb);
  return {43'd0, 1'b0, vb, va, 4'd0, tile, op};
endfunction

function automatic logic [255:0] segment_line(int words, int beats, logic [4:0] setting);
  logic [255:0] line;
  line = '0;
  line[16 +: 16] = 16'(words);
  line[48 +: 16] = 16'(beats);
  line[128 +: 5] = setting;
  return line;
endfunction

// V0 and V1, then one run on each bank set, looped. The first segment runs
// until the test stops it, the second, after a core reset, runs one loop.
task automatic saturate_program();
  logic [31:0] value;
  int n;
  ins_mem[0] = instruction(OP_VLOAD, 2'd0, 5'd0, 5'd0);
  ins_mem[1] = instruction(OP_VLOAD, 2'd0, 5'd1, 5'd0);
  n = 2;
  for (int set = 0; set < 2; set++) begin
    for (int k = 0; k < RUN_OUTER_PRODUCTS; k++) begin
      if (k == RUN_LOAD_AFTER) begin
        ins_mem[n] = instruction(OP_TLOAD, 2'(2 + set), 5'd0, 5'd0);
        n++;
      end
      ins_mem[n] = instruction(OP_MOPA, 2'(set), 5'd0, 5'd1);
      n++;
    end
  end
  loop_start = 2;
  loop_words = n - 2;

  value = 32'h2468_ace1;
  for (int i = 0; i < LD_MAX; i++) begin
    for (int lane = 0; lane < 16; lane++) begin
      value = xorshift(value);
      ld_mem[i][32 * lane +: 32] = value;
    end
  end

  seg_mem[0] = 256'd2;
  seg_mem[1] = segment_line(16'hffff, 16'hffff, 5'b11111);
  seg_mem[2] = segment_line(n, PROLOGUE_BEATS + 32, 5'b11111);
endtask

// Program order, with physical tiles in the specification's allocation order
int products_taken;
int tloads_taken;
logic [2:0] tile_map [4];
logic [2:0] free_list [4];
int free_head;
bit tile_written [8];
logic [2:0] product_tile [64];  // by outer product number
bit product_zero [64];
logic tload_set [16];           // by TLOAD number
int tload_word [16];            // its place in the segment's program

always @(posedge clk) begin
  logic [3:0] op;
  logic [1:0] tile;
  logic [2:0] fresh;
  if (!rst_n) begin
    products_taken <= 0;
    tloads_taken <= 0;
    for (int t = 0; t < 4; t++) begin
      tile_map[t] <= 3'(t);
      free_list[t] <= 3'(t + 4);
    end
    free_head <= 0;
    for (int p = 0; p < 8; p++) begin
      tile_written[p] <= 1'b0;
    end
  end else if (loop_words != 0 && ins_valid && ins_ready) begin
    op = ins_data[3:0];
    tile = ins_data[5:4];
    if (op == OP_TLOAD) begin
      fresh = free_list[free_head];
      free_list[free_head] <= tile_map[tile];
      free_head <= (free_head + 1) % 4;
      tile_map[tile] <= fresh;
      tile_written[fresh] <= 1'b1;
      tload_set[tloads_taken % 16] <= fresh[0];
      tload_word[tloads_taken % 16] <= ins_ptr;
      tloads_taken <= tloads_taken + 1;
    end
    if (op == OP_MOPA) begin
      product_tile[products_taken % 64] <= tile_map[tile];
      product_zero[products_taken % 64] <= !tile_written[tile_map[tile]];
      tile_written[tile_map[tile]] <= 1'b1;
      products_taken <= products_taken + 1;
    end
  end
end

// OPERANDS OF THE LOOP
// Every row goes out alone in the slot of its tile's set, with V0's element
// and V1, and the accumulator row that the stand-in array last returned.
int loop_rows;
int loop_operands;
int pair_floor;
logic [511:0] acc_model [128];

always @(posedge clk) begin
  logic [2:0] tile;
  logic [3:0] row;
  logic [6:0] place;
  logic zero;
  logic [8:0] tag;
  logic [511:0] acc;
  logic [31:0] a;
  if (!rst_n) begin
    loop_rows <= 0;
    pair_floor <= 0;
  end else if (loop_words != 0 && arr_rd_valid != 2'b00) begin
    tile = product_tile[(loop_rows / 16) % 64];
    row = 4'(loop_rows % 16);
    place = {tile[0], tile[2:1], row};
    zero = product_zero[(loop_rows / 16) % 64];
    tag = {1'b0, zero, place};
    a = ld_mem[0][32 * row +: 32];
    acc = zero ? '0 : acc_model[place];
    if (loop_rows >= 16 * products_taken) begin
      fail("operand beyond the outer products taken");
    end
    if (arr_rd_valid != (2'b01 << tile[0])) begin
      fail($sformatf("arr_rd_valid %b for row %0d of physical tile %0d", arr_rd_valid, row, tile));
    end
    if (arr_rd_tag[9 * tile[0] +: 9] !== tag) begin
      fail($sformatf("tag %03h, expected %03h", arr_rd_tag[9 * tile[0] +: 9], tag));
    end
    if (arr_rd_a[32 * tile[0] +: 32] !== a || arr_rd_b !== ld_mem[1] || arr_rd_acc[512 * tile[0] +: 512] !== acc) begin
      fail($sformatf("operands of row %0d of physical tile %0d", row, tile));
    end
    acc_model[place] <= array_row(acc, a, ld_mem[1], 1'b0, zero);
    loop_rows <= loop_rows + 1;
    loop_operands <= loop_operands + 1;
    pair_floor <= pair_floor + int'(row != 4'd15);
  end
end

// LOAD CONFLICT BOUNDS
// A load conflict is sure in a cycle, and in the cycles on either side of
// it, in which the oldest load is known to be one TLOAD, the beat buffer is
// full (ld_ready low with a beat offered) and results arrive in that TLOAD's
// set. The TLOAD is known to wait for its beats once FRONT_WORDS younger
// words have been taken, since the front end holds no more (Honeyguide-MSQ
// plan, Front end). A conflict is possible within a cycle of a result in the
// set of any TLOAD that may be the oldest load.
int load_floor;
int load_ceiling;
int ins_ptr_last;
logic [1:0] blocked_last;
logic [1:0] possible_last;

function automatic int beat_owner(int beat);
  return (beat < PROLOGUE_BEATS) ? -1 : (beat - PROLOGUE_BEATS) / 16;
endfunction

always @(posedge clk) begin
  int oldest;
  logic blocked;
  logic possible;
  if (!rst_n) begin
    load_floor <= 0;
    load_ceiling <= 0;
    blocked_last <= '0;
    possible_last <= '0;
    ins_ptr_last <= 0;
  end else if (loop_words != 0) begin
    blocked = 1'b0;
    oldest = beat_owner(ld_ptr - 4);
    if (since_rise > RESET_READY && oldest >= 0 && oldest == beat_owner(ld_ptr - 2) && oldest < tloads_taken) begin
      blocked = ins_ptr_last > tload_word[oldest % 16] + FRONT_WORDS && ld_valid && !ld_ready
              && arr_wb_valid[tload_set[oldest % 16]];
    end
    possible = 1'b0;
    for (int j = beat_owner(ld_ptr - 4); j <= beat_owner(ld_ptr); j++) begin
      if (j >= 0 && j < tloads_taken && arr_wb_valid[tload_set[j % 16]]) begin
        possible = 1'b1;
      end
    end
    ins_ptr_last <= ins_ptr;
    blocked_last <= {blocked_last[0], blocked};
    possible_last <= {possible_last[0], possible};
    load_floor <= load_floor + int'(blocked && blocked_last == 2'b11);
    load_ceiling <= load_ceiling + int'(possible || possible_last != 2'b00);
  end
end

// CAPTURES OF THE COUNTS
// Each count is bounded below at the capture and above once the chain has
// loaded. Release 1.1 reads a count past the top as the top.
int pair_low;
int pair_high;
int load_low;
int load_high;
logic [37:0] saturate_chain;
bit chain_read;

function automatic int reading(int count);
  return (count > COUNT_TOP) ? COUNT_TOP : count;
endfunction

task automatic sample_low();
  pair_low = pair_floor;
  load_low = load_floor;
endtask

task automatic sample_high();
  int unseen;
  unseen = 16 * products_taken - loop_rows;
  pair_high = pair_floor + ((unseen < ISSUED_UNSEEN) ? unseen : ISSUED_UNSEEN);
  load_high = load_ceiling;
endtask

task automatic check_counts(string when);
  int pairs;
  int loads;
  pairs = int'(saturate_chain[21:6]);
  loads = int'(saturate_chain[37:22]);
  $display("cycle %0d, capture %s: capture_ok %0d pair_conflicts %0d (count %0d to %0d) load_conflicts %0d (count %0d to %0d)",
           cycle, when, saturate_chain[5], pairs, pair_low, pair_high, loads, load_low, load_high);
  if (saturate_chain[5] !== 1'b1) begin
    fail($sformatf("capture_ok clear %s", when));
  end
  if (saturate_chain[4:1] !== holding[4:1]) begin
    fail($sformatf("captured configuration %b, holding registers %b", saturate_chain[4:1], holding[4:1]));
  end
  if (pairs < reading(pair_low) || pairs > reading(pair_high)) begin
    fail($sformatf("pair_conflicts %0d %s, expected %0d to %0d", pairs, when, reading(pair_low), reading(pair_high)));
  end
  if (loads < reading(load_low) || loads > reading(load_high)) begin
    fail($sformatf("load_conflicts %0d %s, expected %0d to %0d", loads, when, reading(load_low), reading(load_high)));
  end
endtask

// Waits until every outer product taken has sent its rows, and the results
// and loads behind them are done
task automatic wait_loop_still();
  @(posedge clk);
  while (!(ins_ptr >= ins_end || ins_ptr >= ins_stop) || ins_offer || loop_rows != 16 * products_taken) begin
    @(posedge clk);
  end
  wait_cycles(QUIET);
endtask

// TESTS
task automatic test_latency();
  run_segments();
  for (int s = 0; s < 2; s++) begin
    for (int a = 0; a < 64; a++) begin
      if (!latency_row_seen[s][a]) begin
        fail($sformatf("row %0d of bank set %0d never measured", a, s));
      end
    end
  end
  $display("FIGURE issue_to_array_cycles %0d", latency_max);
  if (latency_max > LATENCY_LIMIT) begin
    fail($sformatf("issue to array port %0d cycles, limit %0d", latency_max, LATENCY_LIMIT));
  end
endtask

task automatic test_workload();
  int cycles;
  run_segments();
  cycles = last_row_cycle - first_row_cycle + 1;
  $display("rows %0d over %0d cycles", rows_seen, cycles);
  $display("FIGURE rows_per_cycle %0.3f", real'(rows_seen) / real'(cycles));
  if (rows_seen < 2 * cycles) begin
    fail("sustained rate below two rows per cycle");
  end
endtask

task automatic test_core_reset();
  wait_mid_traffic(7, 19);
  core_reset(5, 1);
  wait_mid_traffic(7, 19);
  core_reset(1, 2);
  wait_segment_done();
endtask

task automatic test_ring_reset();
  logic [37:0] pattern;
  logic [37:0] chain;
  int pairs_before;

  // ring reset with dual issue off and hash 1 in use
  wait_operands(48);
  pairs_before = pairs_seen;
  #1.3ns;
  dual_state = 2;
  ring_rst_n = 1'b0;
  fork
    settle_dual(1'b1);
  join_none
  ring_cycles(4);
  ring_rst_n = 1'b1;
  holding = RING_DEFAULT;
  snapshot_pairs = 0;
  snapshot_loads = 0;

  // first shift in the first ring cycle after the synchronizer lets go
  ring_rng = xorshift(ring_rng);
  pattern = {ring_rng, 1'b0, seg_config(1)};
  @(negedge ring_clk);
  ring_shift_in(pattern, 1'b0);
  ring_read(1'b1, pattern, chain);
  if (chain !== pattern) begin
    fail($sformatf("chain after ring reset holds %h, shifted in %h", chain, pattern));
  end
  if (pairs_seen == pairs_before) begin
    fail("no pairs after the ring reset restored dual issue");
  end
  dual_state = 2;
  ring_update_pulse(1'b0);
  holding = seg_config(1);
  settle_dual(holding[2]);

  // core reset takes the new hash
  wait_segment_done();
  next_segment(4);
  wait_segment_done();
  capture_check(1'b1, 0, seg_pair_bound(1), seg_tile_load_beats(1) == 0 ? LOADS_NONE : LOADS_ANY);

  // idle ring reset returns the chain to its defaults
  ring_rst_n = 1'b0;
  ring_cycles(3);
  ring_rst_n = 1'b1;
  holding = RING_DEFAULT;
  snapshot_pairs = 0;
  snapshot_loads = 0;
  ring_cycles(2);
  ring_read(1'b1, 38'd0, chain);
  if (chain !== {33'd0, RING_DEFAULT}) begin
    fail($sformatf("chain after ring reset %h, expected defaults", chain));
  end
endtask

task automatic test_ring();
  logic [37:0] pattern;
  logic [37:0] chain;
  int pairs_before;

  // dual issue off and on again during traffic
  wait_operands(32);
  ring_write(5'b11000);
  wait_cycles(150);
  ring_write(RING_DEFAULT);
  pairs_before = pairs_seen;
  capture_check(1'b1, 0, 0, LOADS_ANY);
  wait_segment_done();
  if (pairs_seen == pairs_before) begin
    fail("no pairs after dual issue was enabled again");
  end
  capture_check(1'b1, 0, 0, LOADS_ANY);

  // Same-set rows under hash 3. With no moves or tile loads every row's
  // successor is queued and ready, so at the end the count is exact.
  next_segment(4);
  wait_operands(48);
  capture_check(1'b1, 0, seg_pair_bound(1), LOADS_NONE);
  wait_segment_done();
  capture_check(1'b1, seg_pair_exact(1), seg_pair_exact(1), LOADS_NONE);

  // capture while the core is in reset answers with capture_ok clear
  ring_write(seg_config(2));
  reset_with_capture(2, 200);
  wait_segment_done();
  capture_check(1'b1, seg_pair_exact(2), seg_pair_exact(2), LOADS_NONE);

  // tile load beside back-to-back outer products, whose write-backs hold
  // both write ports
  ins_gap_max = 0;
  ld_delay_max = 0;
  next_segment(4);
  wait_segment_done();
  capture_check(1'b1, 0, 0, LOADS_SOME);

  // a second capture while one is pending is ignored
  capture_check(1'b1, 0, 0, LOADS_SOME, 1'b1);

  // The request reaches the core in reset, and the core leaves reset before
  // the chain loads. Then moves with their enables set, and clear.
  reset_with_capture(4, 2);
  wait_segment_done();
  next_segment(4);
  wait_segment_done();

  // shift wins over update and capture, update over capture
  ring_rng = xorshift(ring_rng);
  pattern = {ring_rng, 1'b0, 5'b01010};
  dual_state = 2;
  ring_shift_in(pattern, 1'b1);
  ring_cycles(12);
  ring_update_pulse(1'b1);
  holding = pattern[4:0];
  ring_cycles(8);
  ring_read(1'b0, 38'd0, chain);
  if (chain[37:1] !== pattern[37:1]) begin
    fail($sformatf("chain %h after shifts with update and capture high, shifted in %h", chain, pattern));
  end
  settle_dual(holding[2]);
  capture_check(1'b1, 0, 0, LOADS_NONE);
endtask

// Both counters run past the top together, and a core reset clears them.
// The first reading is taken when pair_conflicts is 15 below the top and
// load_conflicts is still short of it. The second is taken during traffic,
// once both are surely past the top by a margin, and the core is reset while
// the ring reads it out. The third follows one loop after the reset.
task automatic test_saturate();
  int products;
  int stop;

  // still, 15 pair conflicts below the top
  products = (COUNT_TOP - 1) / PAIRS_PER_PRODUCT;
  stop = 0;
  for (int taken = 0; taken < products; stop++) begin
    taken += int'(ins_mem[ins_slot(stop)][3:0] == OP_MOPA);
  end
  ins_stop = stop;
  wait_loop_still();
  sample_low();
  fork
    ring_capture_read(1'b0, saturate_chain);
    begin
      ring_cycles(10);
      sample_high();
      ins_stop = NO_STOP;
    end
  join
  check_counts("below the top");
  if (load_low == 0 || load_high >= COUNT_TOP) begin
    fail($sformatf("load_conflicts bounded by %0d to %0d below the top, expected above 0 and below %0d", load_low,
                   load_high, COUNT_TOP));
  end

  // past the top during traffic, then a core reset during the read
  while (pair_floor <= COUNT_TOP + TOP_MARGIN || load_floor <= COUNT_TOP + TOP_MARGIN) begin
    @(posedge clk);
  end
  sample_low();
  chain_read = 1'b0;
  fork
    begin
      ring_capture_read(1'b0, saturate_chain);
      chain_read = 1'b1;
    end
  join_none
  ring_cycles(10);
  sample_high();
  core_reset(4, 1);
  wait (chain_read);
  check_counts("past the top");

  // counting again from zero
  wait_loop_still();
  sample_low();
  fork
    ring_capture_read(1'b0, saturate_chain);
    begin
      ring_cycles(10);
      sample_high();
    end
  join
  check_counts("after the core reset");
  if (pair_low != 2 * RUN_OUTER_PRODUCTS * PAIRS_PER_PRODUCT || load_low == 0) begin
    fail($sformatf("one loop bounds pair_conflicts by %0d and load_conflicts by %0d", pair_low, load_low));
  end
endtask

// MAIN
initial begin
  logic [31:0] seed;
  rst_n = 1'b1;
  ring_rst_n = 1'b1;
  loop_start = 0;
  loop_words = 0;
  ins_stop = NO_STOP;
  loop_operands = 0;
  ring_in = 1'b0;
  ring_shift = 1'b0;
  ring_update = 1'b0;
  ring_capture = 1'b0;
  scan_en = 1'b0;
  scan_in = '0;
  cycle = 0;
  seg = 0;
  dual_state = 2;
  pairs_seen = 0;
  rows_seen = 0;
  first_row_cycle = 0;
  last_row_cycle = 0;
  latency_max = -1000;
  last_operand_cycle = 0;
  operands_checked = 0;
  stores_checked = 0;
  last_progress = 0;
  last_activity = 0;
  reset_low_edges = 0;
  since_rise = 0;
  hold_armed = 1'b0;
  ring_reset_edges = 0;
  ring_armed = 1'b0;
  ins_offer = 1'b0;
  ld_offer = 1'b0;
  st_accept = 1'b0;
  st_held = 1'b0;
  snapshot_pairs = 0;
  snapshot_loads = 0;
  holding = RING_DEFAULT;
  for (int s = 0; s < 2; s++) begin
    for (int a = 0; a < 64; a++) begin
      latency_row_seen[s][a] = 1'b0;
      row_read_live[s][a] = 1'b0;
      row_read_cycle[s][a] = 0;
    end
  end
  for (int k = 0; k < 4; k++) begin
    result_valid[k] = 2'b00;
  end

  // Both resets start high and fall 100 ps later, before the first edge of
  // either clock. A random start may already hold them low, and only a real
  // falling edge fires the asynchronous clear of the reset synchronizers.
  #0.1ns;
  rst_n = 1'b0;
  ring_rst_n = 1'b0;

  // run options
  if (!$value$plusargs("test=%s", test)) begin
    test = "kinds";
  end
  seed = 32'h1234_5678;
  for (int i = 0; i < test.len(); i++) begin
    seed = xorshift(seed ^ 32'(test[i]));
  end
  ins_rng = seed ^ 32'h0000_1111;
  ld_rng = seed ^ 32'h0022_0000;
  st_rng = seed ^ 32'h3300_0000;
  array_rng = seed ^ 32'h4444_4444;
  ring_rng = seed ^ 32'h0505_0505;

  ins_gap_max = 2;
  ins_idle = 1'b0;
  ld_delay_max = 3;
  ld_fast_percent = 0;
  st_mode = 0;
  st_percent = 70;
  case (test)
    "kinds": begin
    end
    "mix1": begin
      ins_gap_max = 3;
      ld_delay_max = 4;
      st_percent = 60;
    end
    "mix2": begin
      ins_gap_max = 1;
      ld_delay_max = 10;
      st_percent = 30;
    end
    "mix3": begin
      ins_gap_max = 0;
      ld_delay_max = 2;
      st_percent = 85;
    end
    "latency": begin
      ins_idle = 1'b1;
      ins_gap_max = 0;
      ld_delay_max = 0;
      st_percent = 100;
    end
    "backpressure": begin
      ins_gap_max = 0;
      ld_delay_max = 1;
      st_mode = 1;
    end
    "interlock": begin
      ins_gap_max = 0;
      ld_delay_max = 40;
      ld_fast_percent = 40;
      st_percent = 80;
    end
    "core_reset": begin
      ins_gap_max = 1;
      ld_delay_max = 16;
      st_percent = 30;
    end
    "ring_reset", "ring": begin
      ins_gap_max = 60;
      ld_delay_max = 4;
      st_percent = 70;
    end
    "workload", "saturate": begin
      ins_gap_max = 0;
      ld_delay_max = 0;
      st_percent = 100;
    end
    default: begin
      fail($sformatf("unknown test %s", test));
    end
  endcase

  // case files, or the looped program of the saturation run
  if (test == "saturate") begin
    saturate_program();
  end else begin
    $readmemh({"tests/cases/", test, "/ins.hex"}, ins_mem);
    $readmemh({"tests/cases/", test, "/ld.hex"}, ld_mem);
    $readmemh({"tests/cases/", test, "/op.hex"}, op_mem);
    $readmemh({"tests/cases/", test, "/st.hex"}, st_mem);
    $readmemh({"tests/cases/", test, "/seg.hex"}, seg_mem);
  end
  seg_count = int'(seg_mem[0][15:0]);
  if (seg_count < 1 || seg_count > SEG_MAX) begin
    fail($sformatf("case %s has %0d segments", test, seg_count));
  end
  $display("test %s: %0d segments, %0d words, %0d operands, %0d stores, clk %0d ps", test, seg_count,
           seg_ins_end(seg_count - 1), seg_op_end(seg_count - 1), seg_st_end(seg_count - 1), high_ps + low_ps);

  // ring reset over two ring_clk edges first, then the ring is set up for
  // segment 0 while the core stays in reset
  #22.8ns;
  ring_rst_n = 1'b1;
  ring_cycles(4);
  if (seg_config(0) != RING_DEFAULT) begin
    ring_write(seg_config(0));
    ring_cycles(3);
  end
  @(posedge clk);
  #(period_ns * 0.41 * 1ns);
  rst_n = 1'b1;
  wait_cycles(20);
  dual_state = int'(holding[2]);

  case (test)
    "latency": test_latency();
    "workload": test_workload();
    "core_reset": test_core_reset();
    "ring_reset": test_ring_reset();
    "ring": test_ring();
    "saturate": test_saturate();
    default: run_segments();
  endcase

  $display("%0d operands and %0d store beats checked in %0d cycles", operands_checked + loop_operands, stores_checked,
           cycle);
  $display("BENCH PASS");
  $finish;
end

endmodule
