module qdb_sram #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             read_enable,
  input  logic [6:0]       read_address,
  output logic [WIDTH-1:0] read_data,
  input  logic             write_enable,
  input  logic [6:0]       write_address,
  input  logic [WIDTH-1:0] write_data
);

  logic [63:0] read_word;

  // unused bits are written 0
  fakeregfile_128x64 u_regfile (
    .rclk     (clk),
    .wclk     (clk),
    .ren_in   (read_enable),
    .wen_in   (write_enable),
    .raddr_in (read_address),
    .waddr_in (write_address),
    .wdata_in (64'(write_data)),
    .wmask_in ({64{1'b1}}),
    .rdata_out(read_word)
  );

  assign read_data = read_word[WIDTH-1:0];

endmodule
