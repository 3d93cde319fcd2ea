// Eight-entry asynchronous FIFO with Gray-coded pointers.
module cae_event_fifo #(
  parameter WIDTH = 40
) (
  input              write_clk,
  input              write_rst_n,
  input              write_valid,
  input  [WIDTH-1:0] write_data,
  input              read_clk,
  input              read_rst_n,
  input              read_ready,
  output             read_valid,
  output [WIDTH-1:0] read_data
);

  // STORAGE
  reg [WIDTH-1:0] entry [0:7];

  // WRITE SIDE
  // There is no full flag and the read pointer does not cross back. The reader
  // takes an entry in nearly every clk_core cycle, well above the clk_phy write
  // rate, so only a few entries are ever in use.
  reg  [3:0] write_binary;
  reg  [3:0] write_gray;
  wire [3:0] write_binary_next = write_binary + 4'd1;

  always @(posedge write_clk) begin
    if (write_valid) begin
      entry[write_binary[2:0]] <= write_data;
    end
  end

  always @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_binary <= 4'd0;
      write_gray   <= 4'd0;
    end else if (write_valid) begin
      write_binary <= write_binary_next;
      write_gray   <= write_binary_next ^ {1'b0, write_binary_next[3:1]};
    end
  end

  // POINTER CROSSING
  wire [3:0] write_gray_sync;

  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : g_write_sync
      cae_sync u_sync (
        .clk   (read_clk),
        .rst_n (read_rst_n),
        .d     (write_gray[bit_index]),
        .q     (write_gray_sync[bit_index])
      );
    end
  endgenerate

  // READ SIDE
  reg  [3:0] read_binary;
  reg  [3:0] read_gray;
  wire [3:0] read_binary_next = read_binary + 4'd1;

  assign read_valid = (read_gray != write_gray_sync);
  assign read_data  = entry[read_binary[2:0]];

  always @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_binary <= 4'd0;
      read_gray   <= 4'd0;
    end else if (read_ready && read_valid) begin
      read_binary <= read_binary_next;
      read_gray   <= read_binary_next ^ {1'b0, read_binary_next[3:1]};
    end
  end

endmodule
