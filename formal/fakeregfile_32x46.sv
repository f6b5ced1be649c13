module fakeregfile_32x46 (
  input  logic wclk,
  input  logic wen_in,
  input  logic [4:0] waddr_in,
  input  logic [45:0] wdata_in,
  input  logic [45:0] wmask_in,
  input  logic rclk,
  input  logic ren_in,
  input  logic [4:0] raddr_in,
  output logic [45:0] rdata_out
);

  logic [4:0] address;
  logic [45:0] word;
  logic [45:0] other;

  // the address and the word start free, and the address never changes
  always_ff @(posedge wclk)
    address <= address;

  always_ff @(posedge wclk) begin
    if (wen_in & (waddr_in == address))
      word <= (word & ~wmask_in) | (wdata_in & wmask_in);
  end

  // other is left undriven, so every read of another word returns a free value
  always_ff @(posedge rclk) begin
    if (ren_in)
      rdata_out <= (raddr_in == address) ? word : other;
  end

endmodule
