module fbc_stream_source (
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         checks_on,
  output logic         tvalid,
  input  logic         tready,
  output logic [127:0] tdata,
  output logic         tlast,
  output logic         tuser,
  output int           beat_tile,
  output int           beat_number,
  output int           error_count
);

  int gap_percent = 0;

  logic [127:0] data_queue[$];
  logic         user_queue[$];
  int           tile_queue[$];
  int           number_queue[$];

  task automatic push_beat(input logic [127:0] data, input logic user, input int tile, input int number);
    data_queue.push_back(data);
    user_queue.push_back(user);
    tile_queue.push_back(tile);
    number_queue.push_back(number);
  endtask

  function automatic int beats_waiting();
    return data_queue.size() + (tvalid ? 1 : 0);
  endfunction

  initial begin
    tvalid      = 1'b0;
    tdata       = '0;
    tlast       = 1'b0;
    tuser       = 1'b0;
    beat_tile   = -1;
    beat_number = 0;
    error_count = 0;
  end

  // the source is not reset with the block, so a tile in progress keeps its beats
  always @(posedge clk) begin
    if (!tvalid || tready) begin
      if (data_queue.size() > 0 && $urandom_range(99) >= gap_percent) begin
        tvalid      <= 1'b1;
        tdata       <= data_queue.pop_front();
        tuser       <= user_queue.pop_front();
        beat_tile   <= tile_queue.pop_front();
        beat_number <= number_queue[0];
        tlast       <= (number_queue.pop_front() == 31);
      end else begin
        tvalid <= 1'b0;
        tuser  <= 1'b0;
        tlast  <= 1'b0;
      end
    end
  end

  // port rules
  always @(posedge clk) begin
    if (checks_on && !core_rst_n && tready) begin
      error_count++;
      $display("BENCH FAIL s_axis_tready high while rst_n is asserted");
    end
  end

  a_tready_spacing: assert property (@(posedge clk) disable iff (!checks_on) tready |=> !tready)
    else begin
      error_count++;
      $display("BENCH FAIL s_axis_tready high in two cycles in a row");
    end

endmodule
