module rsm_async_fifo #(
  parameter int WIDTH = 264
) (
  input  logic             write_clk,
  input  logic             write_clk_free,
  input  logic             write_reset,
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_full,
  output logic             write_empty,
  input  logic             read_clk,
  input  logic             read_clk_free,
  input  logic             read_reset,
  input  logic             read_enable,
  output logic [WIDTH-1:0] read_data,
  output logic             read_empty
);

  logic [7:0][WIDTH-1:0] storage;
  logic [3:0]       write_pointer;
  logic [3:0]       write_next;
  logic [3:0]       write_gray;
  logic [3:0]       write_gray_sync;
  logic [7:0]       write_select;
  logic [3:0]       read_pointer;
  logic [3:0]       read_next;
  logic [3:0]       read_gray;
  logic [3:0]       read_gray_sync;
  logic [7:0]       read_select;

  // write side
  // the entries sit on the gated write clock, the pointers on the free one
  assign write_next = write_pointer + 4'd1;

  always_ff @(posedge write_clk_free) begin
    if (write_reset) begin
      write_pointer <= '0;
      write_gray <= '0;
      write_select <= 8'd1;
    end else if (write_enable) begin
      write_pointer <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
      write_select <= {write_select[6:0], write_select[7]};
    end
  end

  // the entry enables come from a one-hot copy of the pointer, so the
  // write enable meets one gate per entry; write_enable is low in reset
  for (genvar e = 0; e < 8; e++) begin : entry
    always_ff @(posedge write_clk) begin
      if (write_enable && write_select[e]) begin
        storage[e] <= write_data;
      end
    end
  end

  rsm_sync #(
    .WIDTH(4)
  ) read_pointer_sync (
    .clk(write_clk_free),
    .in(read_gray),
    .out(read_gray_sync)
  );

  assign write_full = write_gray == {~read_gray_sync[3:2], read_gray_sync[1:0]};
  assign write_empty = write_gray == read_gray_sync;

  // read side
  assign read_next = read_pointer + 4'd1;

  // the entry select is kept one-hot beside the pointer, because the read
  // multiplexer lies in front of the parser's decoders
  always_ff @(posedge read_clk) begin
    if (read_reset) begin
      read_pointer <= '0;
      read_gray <= '0;
      read_select <= 8'd1;
    end else if (read_enable) begin
      read_pointer <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
      read_select <= {read_select[6:0], read_select[7]};
    end
  end

  // the write pointer is synchronized on the free-running clock, so that
  // the wake-up logic sees new words while the read side's clock is stopped
  rsm_sync #(
    .WIDTH(4)
  ) write_pointer_sync (
    .clk(read_clk_free),
    .in(write_gray),
    .out(write_gray_sync)
  );

  assign read_empty = read_gray == write_gray_sync;

  always_comb begin
    read_data = '0;
    for (int e = 0; e < 8; e++) begin
      read_data = read_data | (storage[e] & {WIDTH{read_select[e]}});
    end
  end

endmodule
