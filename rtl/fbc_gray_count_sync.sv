module fbc_gray_count_sync (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        increment,

  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        events_enabled,
  output logic [15:0] count,
  output logic        changed
);

  logic [15:0] binary_q;
  logic [15:0] gray_q;
  logic [15:0] gray_seen;
  logic [15:0] decoded;
  logic [15:0] previous_q;

  // clk side
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      binary_q <= '0;
      gray_q   <= '0;
    end else begin
      binary_q <= binary_q + {15'd0, increment};
      gray_q   <= binary_q ^ (binary_q >> 1);
    end
  end

  // pclk side
  fbc_sync #(.WIDTH(16)) u_gray_sync (
    .clk      (pclk),
    .rst_n    (apb_rst_n),
    .async_in (gray_q),
    .sync_out (gray_seen)
  );

  // gray to binary
  always_comb begin
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      decoded[bit_index] = ^(gray_seen >> bit_index);
    end
  end

  // the change is compared one register after the synchronizer, so a count
  // cleared by a core reset is never compared before the core ready level
  // has fallen
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      count      <= '0;
      previous_q <= '0;
    end else begin
      count      <= decoded;
      previous_q <= count;
    end
  end

  assign changed = events_enabled & (count != previous_q);

endmodule
