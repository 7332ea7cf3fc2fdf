// Bank request register and the shadow pipeline beside the read path.
module msq_req
  import msq_pkg::*;
(
  input  logic        clk,
  input  logic        core_reset,

  // SELECT
  input  logic        issue_head,
  input  logic        issue_next,
  input  uop_t        head,
  input  uop_t        next,

  // BANK READ REQUEST
  output logic [1:0]  acc_valid,
  output logic [11:0] acc_addr,
  output logic [1:0]  acc_zero,
  output logic        b_valid,
  output logic [4:0]  b_index,
  output logic        a_valid,
  output logic [4:0]  a_index,
  output logic [31:0] a_select,         // four bits a bank

  // CROSSBAR STAGE
  output logic [1:0]  slot_valid,
  output logic [17:0] slot_tag,
  output logic        store_valid_next,  // store_valid of the next cycle
  output logic        store_valid,
  output logic        store_b,
  output logic        mova_valid,
  output logic        movv_valid,
  output logic        single_set,
  output logic [5:0]  single_addr,
  output logic [4:0]  mova_index,

  // COMPLETION
  output logic        single_done_valid,
  output logic [3:0]  single_done_cq,
  output logic        mop_done_valid,
  output logic [3:0]  mop_done_cq
);

  typedef struct packed {
    logic [1:0]  mop;
    logic [1:0]  zero;
    logic [11:0] addr;
    logic        fmt;
    logic        store;
    logic        store_b;
    logic        mova;
    logic        movv;
    logic        set;
    logic [4:0]  va;
    logic        single_last;
    logic        mop_last;
    logic [3:0]  cq;
  } shadow_t;

  // SLOT OF EACH MICRO-OP
  // Slot s serves bank set s, so the head takes its own set's slot and a
  // paired next micro-op the other.
  shadow_t    issued;
  logic [1:0] from_head;
  logic [1:0] slot_read;
  logic [1:0] slot_mop;
  logic [1:0] slot_zero;
  logic [5:0] slot_addr [2];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      from_head[s] = head.set == 1'(s);
      slot_read[s] = from_head[s] ? issue_head : issue_next;
      slot_mop[s] = slot_read[s] & (from_head[s] ? head.kind.mop : 1'b1);
      slot_zero[s] = from_head[s] ? head.zero : next.zero;
      slot_addr[s] = from_head[s] ? head.addr : next.addr;
    end
  end

  always_comb begin
    issued.mop = slot_mop;
    issued.zero = slot_zero;
    issued.addr = {slot_addr[1], slot_addr[0]};
    issued.fmt = head.fmt;
    issued.store = issue_head & (head.kind.tstore | head.kind.vstore);
    issued.store_b = head.kind.vstore;
    issued.mova = issue_head & head.kind.mova;
    issued.movv = issue_head & head.kind.movv;
    issued.set = head.set;
    issued.va = head.va;
    issued.single_last = issue_head & head.last & ~head.kind.mop;
    issued.mop_last = (issue_head & head.last & head.kind.mop) | (issue_next & next.last);
    issued.cq = head.cq;
  end

  // REQUEST REGISTER
  shadow_t stage [1:5];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      acc_valid <= '0;
      b_valid <= 1'b0;
      a_valid <= 1'b0;
    end else begin
      acc_valid[0] <= slot_read[0] & (from_head[0] ? ~head.kind.vstore & ~head.kind.movv : 1'b1);
      acc_valid[1] <= slot_read[1] & (from_head[1] ? ~head.kind.vstore & ~head.kind.movv : 1'b1);
      b_valid <= issue_head & (head.kind.mop | head.kind.vstore | head.kind.movv);
      a_valid <= issue_head & head.kind.mop;
    end
  end

  // Element r of Va sits in bank {r[1], r[3:2]}, as element r[0] of its pair
  always_ff @(posedge clk) begin
    b_index <= head.kind.mop ? head.vb : head.va;
    a_index <= head.va;
    for (int b = 0; b < 8; b++) begin
      for (int s = 0; s < 2; s++) begin
        a_select[4 * b + 2 * s + 1] <= {slot_addr[s][1], slot_addr[s][3:2]} == 3'(b);
        a_select[4 * b + 2 * s] <= slot_addr[s][0];
      end
    end
  end

  shadow_t requested;

  assign requested = stage[1];
  assign acc_addr = requested.addr;
  assign acc_zero = requested.zero;

  // SHADOW PIPELINE
  shadow_t moved [1:5];
  shadow_t carry;
  shadow_t leaving;
  shadow_t leaving_next;

  always_comb begin
    for (int k = 1; k <= 5; k++) begin
      carry = (k == 1) ? issued : stage[k - 1];
      if (core_reset) begin
        carry.mop = '0;
        carry.store = 1'b0;
        carry.mova = 1'b0;
        carry.movv = 1'b0;
        carry.single_last = 1'b0;
        carry.mop_last = 1'b0;
      end
      moved[k] = carry;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 1; k <= 5; k++) begin
      stage[k] <= moved[k];
    end
  end

  assign leaving = stage[5];
  assign leaving_next = moved[5];
  assign slot_valid = leaving.mop;
  assign slot_tag = {leaving.fmt, leaving.zero[1], 1'b1, leaving.addr[11:6],
                     leaving.fmt, leaving.zero[0], 1'b0, leaving.addr[5:0]};
  assign store_valid_next = leaving_next.store;
  assign store_valid = leaving.store;
  assign store_b = leaving.store_b;
  assign mova_valid = leaving.mova;
  assign movv_valid = leaving.movv;
  assign single_set = leaving.set;
  assign single_addr = leaving.set ? leaving.addr[11:6] : leaving.addr[5:0];
  assign mova_index = leaving.va;

  // COMPLETION PIPELINE
  // Results reach the broadcast register in cycle 12, so the last row's
  // index follows the array's four cycles down to there.
  logic       mop_last [6:12];
  logic [3:0] mop_cq [6:12];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      single_done_valid <= 1'b0;
      for (int k = 6; k <= 12; k++) begin
        mop_last[k] <= 1'b0;
      end
    end else begin
      single_done_valid <= leaving.single_last;
      mop_last[6] <= leaving.mop_last;
      for (int k = 7; k <= 12; k++) begin
        mop_last[k] <= mop_last[k - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    single_done_cq <= leaving.cq;
    mop_cq[6] <= leaving.cq;
    for (int k = 7; k <= 12; k++) begin
      mop_cq[k] <= mop_cq[k - 1];
    end
  end

  assign mop_done_valid = mop_last[12];
  assign mop_done_cq = mop_cq[12];

endmodule
