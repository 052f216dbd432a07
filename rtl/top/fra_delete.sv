// Ordered-set-aware deletion decision for one lane.
module fra_delete (
  input  logic        above_watermark,
  input  logic [65:0] block,
  input  logic        last_valid,     // the client has a last queued block
  input  logic [65:0] last_block,     // the client's last queued block
  output logic        drop
);

  localparam logic [65:0] IDLE = {56'h0, 8'h1E, 2'b10};

  logic is_idle;
  logic is_sequence;
  logic repeated;

  // Sequence ordered set: type 0x4B with O code 0 in payload bits 35:32
  assign is_idle = block == IDLE;
  assign is_sequence = block[1:0] == 2'b10 && block[9:2] == 8'h4B && block[37:34] == 4'h0;

  // The first copy of a run is always queued, so a lone set never drops.
  assign repeated = is_sequence && last_valid && last_block == block;

  assign drop = above_watermark && (is_idle || repeated);

endmodule
