module fakeregfile_128x64 (
  input             rclk,
  input             wclk,
  input             ren_in,
  input             wen_in,
  input      [6:0]  raddr_in,
  input      [6:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in,
  output reg [63:0] rdata_out
);

  reg [63:0] memory [0:127];

  // words never written read unknown; with +sram_fill=SEED they hold a pattern drawn from SEED instead, as a
  // powered SRAM holds some value. A gate-level netlist may turn an unknown word into an unknown result where the
  // RTL ignores the word (an adder across a select), so the isolation run fills the words.
  integer fill_seed;
  integer word;
  initial begin
    if ($value$plusargs("sram_fill=%d", fill_seed)) begin
      for (word = 0; word < 128; word = word + 1) begin
        memory[word] = {$random(fill_seed), $random(fill_seed)};
      end
    end
  end

  // a read and a write of one address at one edge return the old word
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
