// Proof that gating a bank's port clocks changes neither its read data nor its contents.
module bank_clock_check #(
  parameter bit CHECK_CLOCKS = 1'b1  // off where a bad case must fail on the data alone
) (
  input logic        clk,
  input logic        scan_en,
  input logic        read_enable,
  input logic [5:0]  read_address,
  input logic        write_enable,
  input logic [5:0]  write_address,
  input logic [63:0] write_data
);

  logic [63:0]   gated_data;
  logic [63:0]   reference_data;
  logic [4095:0] gated_words;
  logic [4095:0] reference_words;
  logic          read_clock;
  logic          write_clock;

  // BANKS
  // The contents and the gated clocks are ports that the proof script adds.
  fra_bank u_gated (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (gated_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .memory_words  (gated_words),
    .read_clock    (read_clock),
    .write_clock   (write_clock)
  );

  bank_reference u_reference (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (reference_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .memory_words  (reference_words)
  );

  // PREVIOUS STEP
  // Every input, the clock included, may change at every step of the
  // solver. A rising edge samples the values of the step before it.
  (* gclk *) logic step;

  logic started = 1'b0;
  logic clock_before;
  logic read_clock_before;
  logic write_clock_before;
  logic scan_before;
  logic read_before;
  logic write_before;
  logic last_edge_read;
  logic rising;

  always_ff @(posedge step) begin
    started <= 1'b1;
    clock_before <= clk;
    read_clock_before <= read_clock;
    write_clock_before <= write_clock;
    scan_before <= scan_en;
    read_before <= read_enable;
    write_before <= write_enable;
    if (rising) begin
      last_edge_read <= read_before;
    end
  end

  assign rising = started && !clock_before && clk;

  // START
  // Both banks start with the same contents and read data, and the clock low.
  always_comb begin
    if (!started) begin
      assume (!clk);
      assume (gated_words == reference_words);
      assume (gated_data == reference_data);
      assume (!last_edge_read);
    end
  end

  // EQUAL BANKS
  always_comb begin
    same_read_data : assert (gated_data == reference_data);
    same_contents : assert (gated_words == reference_words);
  end

  // GATED CLOCKS
  if (CHECK_CLOCKS) begin : g_clocks
    always_comb begin
      if (started && !read_clock_before && read_clock) begin
        read_edge_on_clock_edge : assert (rising);
      end
      if (started && !write_clock_before && write_clock) begin
        write_edge_on_clock_edge : assert (rising);
      end
      if (rising && !scan_before && !read_before) begin
        read_held_when_idle : assert (!read_clock);
      end
      if (rising && !scan_before && !write_before) begin
        write_held_when_idle : assert (!write_clock);
      end
      if (rising && scan_before) begin
        open_in_shift : assert (read_clock && write_clock);
      end
    end
  end

  // CASES REACHED
  always_comb begin
    read_after_read_held : cover (rising && last_edge_read && !read_before && !scan_before
                                  && !read_clock && reference_data != '0);
    write_alone : cover (rising && write_before && !read_before && !scan_before
                         && write_clock && !read_clock);
    shift_edge_idle : cover (rising && scan_before && !read_before && !write_before);
  end

endmodule
