// Elastic FIFO from the core clock into the PHY clock, with entries reserved at slot start.
module fra_efifo #(
  parameter int DEPTH = 16,
  localparam int ADDR_WIDTH = $clog2(DEPTH)
) (
  input  logic                  core_clk,
  input  logic                  core_reset,
  input  logic                  scan_en,
  input  logic                  drained,       // no top slot open
  output logic                  running,       // both sides out of reset
  output logic                  part_ready,
  output logic                  room,
  input  logic                  reserve,
  output logic [ADDR_WIDTH-1:0] reserve_addr,
  input  logic                  own_write,
  input  logic [ADDR_WIDTH-1:0] own_addr,
  input  logic [65:0]           own_data,
  input  logic                  top_write,
  input  logic [ADDR_WIDTH-1:0] top_addr,
  input  logic [65:0]           top_data,

  input  logic                  phy_clk,
  input  logic                  phy_reset,
  output logic                  read_valid,
  input  logic                  read_enable,
  output logic [65:0]           read_data
);

  // Pointers run through 2*DEPTH codes in the middle of an INDEX_WIDTH-bit
  // reflected Gray code. The first and last codes then differ in the top bit
  // alone, so the wrap is a one-bit change at any DEPTH.
  localparam int INDEX_WIDTH = $clog2(2 * DEPTH);
  localparam logic [INDEX_WIDTH-1:0] INDEX_FIRST = INDEX_WIDTH'(2 ** (INDEX_WIDTH - 1) - DEPTH);
  localparam logic [INDEX_WIDTH-1:0] INDEX_LAST = INDEX_WIDTH'(2 ** (INDEX_WIDTH - 1) + DEPTH - 1);
  localparam logic [INDEX_WIDTH-1:0] GRAY_FIRST = INDEX_FIRST ^ (INDEX_FIRST >> 1);
  localparam logic [INDEX_WIDTH-1:0] INDEX_BEHIND_FIRST = INDEX_FIRST + INDEX_WIDTH'(DEPTH);
  localparam logic [INDEX_WIDTH-1:0] GRAY_BEHIND_FIRST = INDEX_BEHIND_FIRST ^ (INDEX_BEHIND_FIRST >> 1);
  localparam logic [ADDR_WIDTH-1:0] ADDR_LAST = ADDR_WIDTH'(DEPTH - 1);
  localparam int PRIME_ENTRIES = DEPTH / 2;
  localparam int GROUP_ENTRIES = 6;
  localparam int GROUPS = (DEPTH + GROUP_ENTRIES - 1) / GROUP_ENTRIES;

  function automatic logic [INDEX_WIDTH-1:0] next_index(input logic [INDEX_WIDTH-1:0] index);
    if (index == INDEX_LAST) begin
      return INDEX_FIRST;
    end
    return index + 1'b1;
  endfunction

  function automatic logic [INDEX_WIDTH-1:0] to_gray(input logic [INDEX_WIDTH-1:0] index);
    return index ^ (index >> 1);
  endfunction

  function automatic logic [ADDR_WIDTH-1:0] next_addr(input logic [ADDR_WIDTH-1:0] addr);
    if (addr == ADDR_LAST) begin
      return '0;
    end
    return addr + 1'b1;
  endfunction

  // CORE SIDE STATE
  logic                   core_flush;       // core pointers held empty
  logic                   core_flush_next;
  logic                   running_next;
  logic                   phy_flush_seen;
  logic                   phy_echo_seen;
  logic [INDEX_WIDTH-1:0] reserve_behind_index;  // DEPTH entries behind the reserve pointer
  logic [INDEX_WIDTH-1:0] reserve_behind_gray;
  logic [INDEX_WIDTH-1:0] read_gray_seen;
  logic [DEPTH-1:0]       own_hits;
  logic [DEPTH-1:0]       top_hits;
  logic [GROUPS-1:0]      group_clocks;
  logic [DEPTH-1:0]       filled;
  logic [DEPTH-1:0]       commit_clear;
  logic                   primed;
  logic                   commit;
  logic [ADDR_WIDTH-1:0]  commit_addr;
  logic [INDEX_WIDTH-1:0] commit_index;
  logic [INDEX_WIDTH-1:0] write_gray;
  logic [65:0]            entry_data [DEPTH];

  // PHY SIDE STATE
  logic                   phy_flush;        // PHY reset not yet answered by the core
  logic                   core_flush_seen;
  logic                   read_hold;
  logic [INDEX_WIDTH-1:0] write_gray_seen;
  logic [ADDR_WIDTH-1:0]  read_addr;
  logic [INDEX_WIDTH-1:0] read_index;
  logic [INDEX_WIDTH-1:0] read_gray;

  // RESET HANDSHAKE
  // The core side flushes on its own reset or on a PHY flush. It leaves
  // the flush once the PHY side has seen it and holds its read pointer,
  // the PHY flush is over and every open demand is answered. It starts
  // slots only after the PHY side has seen the release as well, so neither
  // side restarts against a stale pointer of the other.
  fra_sync #(.RESET_VALUE(1'b1)) u_phy_flush_sync (
    .clk      (core_clk),
    .rst_sync (core_reset),
    .d        (phy_flush),
    .q        (phy_flush_seen)
  );

  fra_sync u_phy_echo_sync (
    .clk      (core_clk),
    .rst_sync (core_reset),
    .d        (core_flush_seen),
    .q        (phy_echo_seen)
  );

  always_comb begin
    core_flush_next = core_flush;
    running_next = running;
    if (core_reset || phy_flush_seen) begin
      core_flush_next = 1'b1;
      running_next = 1'b0;
    end else if (core_flush) begin
      if (phy_echo_seen && drained && write_gray == GRAY_FIRST) begin
        core_flush_next = 1'b0;
      end
    end else if (!running) begin
      if (!phy_echo_seen) begin
        running_next = 1'b1;
      end
    end
  end

  // part_ready is a copy of running that drives the port alone.
  always_ff @(posedge core_clk) begin
    core_flush <= core_flush_next;
    running <= running_next;
    part_ready <= running_next;
  end

  fra_sync u_core_flush_sync (
    .clk      (phy_clk),
    .rst_sync (phy_reset),
    .d        (core_flush),
    .q        (core_flush_seen)
  );

  always_ff @(posedge phy_clk) begin
    if (phy_reset) begin
      phy_flush <= 1'b1;
    end else if (core_flush_seen) begin
      phy_flush <= 1'b0;
    end
  end

  assign read_hold = phy_reset | phy_flush | core_flush_seen;

  // READ POINTER INTO CORE CLOCK
  fra_sync #(.WIDTH(INDEX_WIDTH), .RESET_VALUE(GRAY_FIRST)) u_read_gray_sync (
    .clk      (core_clk),
    .rst_sync (core_reset),
    .d        (read_gray),
    .q        (read_gray_seen)
  );

  // RESERVE POINTER
  // The FIFO is full when the read pointer has not yet passed the entry
  // that lies DEPTH behind the reserve pointer. Both are Gray codes, so the
  // test is a compare with the synchronized read pointer as it stands.
  // No slot starts in the cycle before a flush, so that every demand is
  // made while part_ready is high.
  assign room = read_gray_seen != reserve_behind_gray && !phy_flush_seen && !core_reset;

  always_ff @(posedge core_clk) begin
    if (core_reset || !running) begin
      reserve_addr <= '0;
      reserve_behind_index <= INDEX_BEHIND_FIRST;
      reserve_behind_gray <= GRAY_BEHIND_FIRST;
    end else if (reserve) begin
      reserve_addr <= next_addr(reserve_addr);
      reserve_behind_index <= next_index(reserve_behind_index);
      reserve_behind_gray <= to_gray(next_index(reserve_behind_index));
    end
  end

  // STORAGE
  // The entries have no reset. The PHY side may read committed entries
  // until it sees the flush of the core side, so they must stay intact.
  // Six entries share a clock gate, and an entry loads only on its own write.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int FIRST = g * GROUP_ENTRIES;
    localparam int LAST = FIRST + GROUP_ENTRIES > DEPTH ? DEPTH - 1 : FIRST + GROUP_ENTRIES - 1;

    fra_clock_gate u_group_gate (
      .clk         (core_clk),
      .enable      (|(own_hits[LAST:FIRST] | top_hits[LAST:FIRST])),
      .test_enable (scan_en),
      .gated_clk   (group_clocks[g])
    );
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic [65:0] entry;

    assign own_hits[e] = own_write && own_addr == ADDR_WIDTH'(e);
    assign top_hits[e] = top_write && top_addr == ADDR_WIDTH'(e);

    always_ff @(posedge group_clocks[e / GROUP_ENTRIES]) begin
      if (own_hits[e]) begin
        entry <= own_data;
      end else if (top_hits[e]) begin
        entry <= top_data;
      end
    end

    assign entry_data[e] = entry;
  end

  // COMMIT POINTER
  // Entries become visible to the PHY side in slot order, once filled.
  // After a restart nothing is committed until the first PRIME_ENTRIES are
  // filled, so that the PHY side never runs dry between the first OVERHEAD
  // block and the blocks of the slots that follow it.
  always_ff @(posedge core_clk) begin
    if (core_reset || !running) begin
      primed <= 1'b0;
    end else if (&filled[PRIME_ENTRIES-1:0]) begin
      primed <= 1'b1;
    end
  end

  assign commit = primed && filled[commit_addr];

  always_comb begin
    commit_clear = '0;
    commit_clear[commit_addr] = commit;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset || !running) begin
      filled <= '0;
    end else begin
      filled <= (filled | own_hits | top_hits) & ~commit_clear;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset || !running) begin
      commit_addr <= '0;
      commit_index <= INDEX_FIRST;
    end else if (commit) begin
      commit_addr <= next_addr(commit_addr);
      commit_index <= next_index(commit_index);
    end
  end

  // The published write pointer jumps back only once the PHY side holds
  // its read pointer, since the jump is not a one-bit change. The flush
  // ends a cycle or more after it, so the PHY side sees the jump first.
  always_ff @(posedge core_clk) begin
    if (core_flush && phy_echo_seen) begin
      write_gray <= GRAY_FIRST;
    end else if (commit) begin
      write_gray <= to_gray(next_index(commit_index));
    end
  end

  // WRITE POINTER INTO PHY CLOCK
  fra_sync #(.WIDTH(INDEX_WIDTH), .RESET_VALUE(GRAY_FIRST)) u_write_gray_sync (
    .clk      (phy_clk),
    .rst_sync (phy_reset),
    .d        (write_gray),
    .q        (write_gray_seen)
  );

  // READ SIDE
  // Entries are read as held data, qualified by the synchronized pointer.
  assign read_valid = !read_hold && write_gray_seen != read_gray;
  assign read_data = entry_data[read_addr];

  // The read pointer jumps back only once the core side is flushing, since
  // the jump is not a one-bit change. Until then it stands still.
  always_ff @(posedge phy_clk) begin
    if (core_flush_seen) begin
      read_addr <= '0;
      read_index <= INDEX_FIRST;
      read_gray <= GRAY_FIRST;
    end else if (read_enable) begin
      read_addr <= next_addr(read_addr);
      read_index <= next_index(read_index);
      read_gray <= to_gray(next_index(read_index));
    end
  end

  // CHECKS
  function automatic logic [INDEX_WIDTH-1:0] from_gray(input logic [INDEX_WIDTH-1:0] gray);
    logic [INDEX_WIDTH-1:0] index;
    index[INDEX_WIDTH-1] = gray[INDEX_WIDTH-1];
    for (int i = INDEX_WIDTH - 2; i >= 0; i--) begin
      index[i] = index[i+1] ^ gray[i];
    end
    return index;
  endfunction

  // Reserved entries beyond the read pointer, DEPTH at most.
  function automatic int reserved_entries(input logic [INDEX_WIDTH-1:0] behind, input logic [INDEX_WIDTH-1:0] read_gray_value);
    return (int'(behind) - int'(from_gray(read_gray_value)) + 3 * DEPTH) % (2 * DEPTH);
  endfunction

  reserve_within_depth : assert property (@(posedge core_clk) disable iff (core_reset !== 1'b0 || running !== 1'b1)
    reserved_entries(reserve_behind_index, read_gray_seen) <= DEPTH);

  own_write_to_free_entry : assert property (@(posedge core_clk) disable iff (core_reset !== 1'b0)
    !own_write || !filled[own_addr]);

  top_write_to_free_entry : assert property (@(posedge core_clk) disable iff (core_reset !== 1'b0)
    !top_write || !filled[top_addr]);

  writes_apart : assert property (@(posedge core_clk) disable iff (core_reset !== 1'b0)
    !(own_write && top_write && own_addr == top_addr));

endmodule
