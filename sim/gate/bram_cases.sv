// ============================================================================
// bram_cases.sv : inferred memories for the DP16KD model check
// ============================================================================

module bram_cases (
  input  logic        clk_a,
  input  logic        clk_b,
  input  logic [3:0]  write,
  input  logic [1:0]  enable18,
  input  logic [3:0]  enable36,
  input  logic [11:0] write4,
  input  logic [11:0] read4,
  input  logic [10:0] write9,
  input  logic [10:0] read9,
  input  logic [9:0]  write18,
  input  logic [9:0]  read18,
  input  logic [8:0]  write36,
  input  logic [8:0]  read36,
  input  logic [35:0] data,
  output logic [3:0]  q4,
  output logic [8:0]  q9,
  output logic [17:0] q18,
  output logic [17:0] q18_old,
  output logic [35:0] q36
);

  logic [3:0]  memory4  [0:4095];
  logic [8:0]  memory9  [0:2047];
  logic [17:0] memory18 [0:1023];
  logic [35:0] memory36 [0:511];

  // 4 and 9 bits, simple dual port on two clocks
  always_ff @(posedge clk_a) if (write[0]) memory4[write4] <= data[3:0];
  always_ff @(posedge clk_b) q4 <= memory4[read4];

  always_ff @(posedge clk_a) if (write[1]) memory9[write9] <= data[8:0];
  always_ff @(posedge clk_b) q9 <= memory9[read9];

  // 18 bits, byte enables and read before write on the write port
  always_ff @(posedge clk_a) begin
    if (write[2] && enable18[0]) memory18[write18][8:0]  <= data[8:0];
    if (write[2] && enable18[1]) memory18[write18][17:9] <= data[17:9];
    q18_old <= memory18[write18];
  end
  always_ff @(posedge clk_b) q18 <= memory18[read18];

  // 36 bits, byte enables
  always_ff @(posedge clk_a)
    for (int b = 0; b < 4; b++)
      if (write[3] && enable36[b]) memory36[write36][9*b +: 9] <= data[9*b +: 9];
  always_ff @(posedge clk_b) q36 <= memory36[read36];

endmodule
