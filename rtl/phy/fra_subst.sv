// Idle and error substitution and the in-order merge of own and top blocks into the FIFO.
module fra_subst #(
  parameter int DEPTH = 16,
  localparam int ADDR_WIDTH = $clog2(DEPTH)
) (
  input  logic                  core_clk,
  input  logic                  core_reset,
  input  logic                  running,

  input  logic                  slot_start,
  input  logic                  slot_overhead,
  input  logic                  slot_top,
  input  logic [ADDR_WIDTH-1:0] slot_addr,       // entry reserved by the slot
  input  logic [65:0]           overhead_block,

  input  logic                  blk_valid,
  input  logic [1:0]            blk_kind,
  input  logic [65:0]           blk_data,

  output logic                  own_write,
  output logic [ADDR_WIDTH-1:0] own_addr,
  output logic [65:0]           own_data,
  output logic                  top_write,
  output logic [ADDR_WIDTH-1:0] top_addr,
  output logic [65:0]           top_data,
  output logic                  drained
);

  localparam logic [65:0] IDLE = {56'h0, 8'h1E, 2'b10};
  localparam logic [65:0] ERROR = {56'h3C78F1E3C78F1E, 8'h1E, 2'b10};
  localparam logic [1:0] KIND_BLOCK = 2'd0;
  localparam logic [1:0] KIND_IDLE = 2'd1;

  // The top answers within 8 cycles, so at most 11 top slots are open.
  localparam int OPEN_DEPTH = 16;
  localparam int OPEN_WIDTH = $clog2(OPEN_DEPTH);

  logic                  answer_valid;
  logic [1:0]            answer_kind;
  logic [65:0]           answer_data;
  logic                  own_valid;
  logic                  open_push;
  logic                  open_pop;
  logic [ADDR_WIDTH-1:0] open_addr [OPEN_DEPTH];
  logic [OPEN_WIDTH-1:0] open_head;
  logic [OPEN_WIDTH-1:0] open_tail;
  logic [OPEN_WIDTH:0]   open_count;

  // BLOCK INPUT REGISTER
  // No reset here, to keep the port flop to flop. The answer is qualified
  // by the open-slot count, which reset clears.
  always_ff @(posedge core_clk) begin
    answer_valid <= blk_valid;
    answer_kind <= blk_kind;
    answer_data <= blk_data;
  end

  // OPEN TOP SLOTS
  assign open_push = slot_start && slot_top;
  assign open_pop = answer_valid && open_count != '0;
  assign drained = open_count == '0;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      for (int q = 0; q < OPEN_DEPTH; q++) begin
        open_addr[q] <= '0;
      end
    end else if (open_push) begin
      open_addr[open_tail] <= slot_addr;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      open_head <= '0;
      open_tail <= '0;
      open_count <= '0;
    end else begin
      if (open_push) begin
        open_tail <= open_tail + 1'b1;
      end
      if (open_pop) begin
        open_head <= open_head + 1'b1;
      end
      open_count <= open_count + (OPEN_WIDTH + 1)'(open_push) - (OPEN_WIDTH + 1)'(open_pop);
    end
  end

  // TOP BLOCKS
  // Answers that arrive while the FIFO is flushed are dropped.
  assign top_write = open_pop && running;
  assign top_addr = open_addr[open_head];

  always_comb begin
    if (answer_kind == KIND_BLOCK) begin
      top_data = answer_data;
    end else if (answer_kind == KIND_IDLE) begin
      top_data = IDLE;
    end else begin
      top_data = ERROR;
    end
  end

  // OWN BLOCKS
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      own_valid <= 1'b0;
      own_addr <= '0;
      own_data <= '0;
    end else begin
      own_valid <= slot_start && !slot_top;
      own_addr <= slot_addr;
      own_data <= slot_overhead ? overhead_block : IDLE;
    end
  end

  assign own_write = own_valid && running;

  // CHECKS
  logic [3:0] check_cycle;
  logic [3:0] check_started [OPEN_DEPTH];

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      check_cycle <= '0;
    end else begin
      check_cycle <= check_cycle + 1'b1;
    end
    if (open_push) begin
      check_started[open_tail] <= check_cycle;
    end
  end

  top_block_in_time : assert property (@(posedge core_clk) disable iff (core_reset !== 1'b0)
    open_count == '0 || 4'(check_cycle - check_started[open_head]) <= 4'd10);

  answer_has_open_slot : assert property (@(posedge core_clk) disable iff (core_reset !== 1'b0)
    !answer_valid || open_count != '0);

  open_slots_bounded : assert property (@(posedge core_clk) disable iff (core_reset !== 1'b0)
    !open_push || open_count < (OPEN_WIDTH + 1)'(OPEN_DEPTH));

endmodule
