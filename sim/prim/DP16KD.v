// ============================================================================
// DP16KD.v : behavioural model of the ECP5 block RAM
// ============================================================================

`timescale 1ps/1ps

// The model holds 1,024 rows of 18 bits. Widths of 9 bits and more use whole
// rows or halves of them, widths of 1 to 4 bits only the 16 data bits of a
// row. Both ports must have the same width. At 36 bits port A only writes,
// with DIB as the upper half, and port B reads onto DOA and DOB under the
// settings of port B. A reset clears the output latch and register of its
// port, at once in ASYNC mode and at the next clock edge in SYNC mode, and
// no write takes place at that edge.

module DP16KD #(
  parameter DATA_WIDTH_A        = 18,
  parameter DATA_WIDTH_B        = 18,
  parameter REGMODE_A           = "NOREG",
  parameter REGMODE_B           = "NOREG",
  parameter RESETMODE           = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A          = "0b000",
  parameter CSDECODE_B          = "0b000",
  parameter WRITEMODE_A         = "NORMAL",
  parameter WRITEMODE_B         = "NORMAL",
  parameter CLKAMUX             = "CLKA",
  parameter CLKBMUX             = "CLKB",
  parameter GSR                 = "ENABLED",
  parameter INIT_DATA           = "STATIC",
  // pin polarity selects of the cell library, only the plain pin is modelled
  parameter ADA0MUX = "ADA0", ADA1MUX = "ADA1", ADA2MUX = "ADA2", ADA3MUX = "ADA3", ADA4MUX = "ADA4", ADA5MUX = "ADA5",
  parameter ADA6MUX = "ADA6", ADA7MUX = "ADA7", ADA8MUX = "ADA8", ADA9MUX = "ADA9", ADA10MUX = "ADA10", ADA11MUX = "ADA11",
  parameter ADA12MUX = "ADA12", ADA13MUX = "ADA13", CEAMUX = "CEA", OCEAMUX = "OCEA", WEAMUX = "WEA", RSTAMUX = "RSTA",
  parameter CSA0MUX = "CSA0", CSA1MUX = "CSA1", CSA2MUX = "CSA2", DIA0MUX = "DIA0", DIA1MUX = "DIA1", DIA2MUX = "DIA2",
  parameter DIA3MUX = "DIA3", DIA4MUX = "DIA4", DIA5MUX = "DIA5", DIA6MUX = "DIA6", DIA7MUX = "DIA7", DIA8MUX = "DIA8",
  parameter DIA9MUX = "DIA9", DIA10MUX = "DIA10", DIA11MUX = "DIA11", DIA12MUX = "DIA12", DIA13MUX = "DIA13", DIA14MUX = "DIA14",
  parameter DIA15MUX = "DIA15", DIA16MUX = "DIA16", DIA17MUX = "DIA17", DOA0MUX = "DOA0", DOA1MUX = "DOA1", DOA2MUX = "DOA2",
  parameter DOA3MUX = "DOA3", DOA4MUX = "DOA4", DOA5MUX = "DOA5", DOA6MUX = "DOA6", DOA7MUX = "DOA7", DOA8MUX = "DOA8",
  parameter DOA9MUX = "DOA9", DOA10MUX = "DOA10", DOA11MUX = "DOA11", DOA12MUX = "DOA12", DOA13MUX = "DOA13", DOA14MUX = "DOA14",
  parameter DOA15MUX = "DOA15", DOA16MUX = "DOA16", DOA17MUX = "DOA17", ADB0MUX = "ADB0", ADB1MUX = "ADB1", ADB2MUX = "ADB2",
  parameter ADB3MUX = "ADB3", ADB4MUX = "ADB4", ADB5MUX = "ADB5", ADB6MUX = "ADB6", ADB7MUX = "ADB7", ADB8MUX = "ADB8",
  parameter ADB9MUX = "ADB9", ADB10MUX = "ADB10", ADB11MUX = "ADB11", ADB12MUX = "ADB12", ADB13MUX = "ADB13", CEBMUX = "CEB",
  parameter OCEBMUX = "OCEB", WEBMUX = "WEB", RSTBMUX = "RSTB", CSB0MUX = "CSB0", CSB1MUX = "CSB1", CSB2MUX = "CSB2",
  parameter DIB0MUX = "DIB0", DIB1MUX = "DIB1", DIB2MUX = "DIB2", DIB3MUX = "DIB3", DIB4MUX = "DIB4", DIB5MUX = "DIB5",
  parameter DIB6MUX = "DIB6", DIB7MUX = "DIB7", DIB8MUX = "DIB8", DIB9MUX = "DIB9", DIB10MUX = "DIB10", DIB11MUX = "DIB11",
  parameter DIB12MUX = "DIB12", DIB13MUX = "DIB13", DIB14MUX = "DIB14", DIB15MUX = "DIB15", DIB16MUX = "DIB16", DIB17MUX = "DIB17",
  parameter DOB0MUX = "DOB0", DOB1MUX = "DOB1", DOB2MUX = "DOB2", DOB3MUX = "DOB3", DOB4MUX = "DOB4", DOB5MUX = "DOB5",
  parameter DOB6MUX = "DOB6", DOB7MUX = "DOB7", DOB8MUX = "DOB8", DOB9MUX = "DOB9", DOB10MUX = "DOB10", DOB11MUX = "DOB11",
  parameter DOB12MUX = "DOB12", DOB13MUX = "DOB13", DOB14MUX = "DOB14", DOB15MUX = "DOB15", DOB16MUX = "DOB16", DOB17MUX = "DOB17",
  parameter WID                 = 0,
  parameter [319:0] INITVAL_00 = 320'h0, INITVAL_01 = 320'h0, INITVAL_02 = 320'h0, INITVAL_03 = 320'h0,
  parameter [319:0] INITVAL_04 = 320'h0, INITVAL_05 = 320'h0, INITVAL_06 = 320'h0, INITVAL_07 = 320'h0,
  parameter [319:0] INITVAL_08 = 320'h0, INITVAL_09 = 320'h0, INITVAL_0A = 320'h0, INITVAL_0B = 320'h0,
  parameter [319:0] INITVAL_0C = 320'h0, INITVAL_0D = 320'h0, INITVAL_0E = 320'h0, INITVAL_0F = 320'h0,
  parameter [319:0] INITVAL_10 = 320'h0, INITVAL_11 = 320'h0, INITVAL_12 = 320'h0, INITVAL_13 = 320'h0,
  parameter [319:0] INITVAL_14 = 320'h0, INITVAL_15 = 320'h0, INITVAL_16 = 320'h0, INITVAL_17 = 320'h0,
  parameter [319:0] INITVAL_18 = 320'h0, INITVAL_19 = 320'h0, INITVAL_1A = 320'h0, INITVAL_1B = 320'h0,
  parameter [319:0] INITVAL_1C = 320'h0, INITVAL_1D = 320'h0, INITVAL_1E = 320'h0, INITVAL_1F = 320'h0,
  parameter [319:0] INITVAL_20 = 320'h0, INITVAL_21 = 320'h0, INITVAL_22 = 320'h0, INITVAL_23 = 320'h0,
  parameter [319:0] INITVAL_24 = 320'h0, INITVAL_25 = 320'h0, INITVAL_26 = 320'h0, INITVAL_27 = 320'h0,
  parameter [319:0] INITVAL_28 = 320'h0, INITVAL_29 = 320'h0, INITVAL_2A = 320'h0, INITVAL_2B = 320'h0,
  parameter [319:0] INITVAL_2C = 320'h0, INITVAL_2D = 320'h0, INITVAL_2E = 320'h0, INITVAL_2F = 320'h0,
  parameter [319:0] INITVAL_30 = 320'h0, INITVAL_31 = 320'h0, INITVAL_32 = 320'h0, INITVAL_33 = 320'h0,
  parameter [319:0] INITVAL_34 = 320'h0, INITVAL_35 = 320'h0, INITVAL_36 = 320'h0, INITVAL_37 = 320'h0,
  parameter [319:0] INITVAL_38 = 320'h0, INITVAL_39 = 320'h0, INITVAL_3A = 320'h0, INITVAL_3B = 320'h0,
  parameter [319:0] INITVAL_3C = 320'h0, INITVAL_3D = 320'h0, INITVAL_3E = 320'h0, INITVAL_3F = 320'h0
) (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA,
  input  CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB,
  input  CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  localparam WIDE = DATA_WIDTH_A == 36;

  initial
    if (ADA0MUX != "ADA0" || ADA1MUX != "ADA1" || ADA2MUX != "ADA2" || ADA3MUX != "ADA3" ||
        ADA4MUX != "ADA4" || ADA5MUX != "ADA5" || ADA6MUX != "ADA6" || ADA7MUX != "ADA7" ||
        ADA8MUX != "ADA8" || ADA9MUX != "ADA9" || ADA10MUX != "ADA10" || ADA11MUX != "ADA11" ||
        ADA12MUX != "ADA12" || ADA13MUX != "ADA13" || CEAMUX != "CEA" || OCEAMUX != "OCEA" ||
        WEAMUX != "WEA" || RSTAMUX != "RSTA" || CSA0MUX != "CSA0" || CSA1MUX != "CSA1" ||
        CSA2MUX != "CSA2" || DIA0MUX != "DIA0" || DIA1MUX != "DIA1" || DIA2MUX != "DIA2" ||
        DIA3MUX != "DIA3" || DIA4MUX != "DIA4" || DIA5MUX != "DIA5" || DIA6MUX != "DIA6" ||
        DIA7MUX != "DIA7" || DIA8MUX != "DIA8" || DIA9MUX != "DIA9" || DIA10MUX != "DIA10" ||
        DIA11MUX != "DIA11" || DIA12MUX != "DIA12" || DIA13MUX != "DIA13" || DIA14MUX != "DIA14" ||
        DIA15MUX != "DIA15" || DIA16MUX != "DIA16" || DIA17MUX != "DIA17" || DOA0MUX != "DOA0" ||
        DOA1MUX != "DOA1" || DOA2MUX != "DOA2" || DOA3MUX != "DOA3" || DOA4MUX != "DOA4" ||
        DOA5MUX != "DOA5" || DOA6MUX != "DOA6" || DOA7MUX != "DOA7" || DOA8MUX != "DOA8" ||
        DOA9MUX != "DOA9" || DOA10MUX != "DOA10" || DOA11MUX != "DOA11" || DOA12MUX != "DOA12" ||
        DOA13MUX != "DOA13" || DOA14MUX != "DOA14" || DOA15MUX != "DOA15" || DOA16MUX != "DOA16" ||
        DOA17MUX != "DOA17" || ADB0MUX != "ADB0" || ADB1MUX != "ADB1" || ADB2MUX != "ADB2" ||
        ADB3MUX != "ADB3" || ADB4MUX != "ADB4" || ADB5MUX != "ADB5" || ADB6MUX != "ADB6" ||
        ADB7MUX != "ADB7" || ADB8MUX != "ADB8" || ADB9MUX != "ADB9" || ADB10MUX != "ADB10" ||
        ADB11MUX != "ADB11" || ADB12MUX != "ADB12" || ADB13MUX != "ADB13" || CEBMUX != "CEB" ||
        OCEBMUX != "OCEB" || WEBMUX != "WEB" || RSTBMUX != "RSTB" || CSB0MUX != "CSB0" ||
        CSB1MUX != "CSB1" || CSB2MUX != "CSB2" || DIB0MUX != "DIB0" || DIB1MUX != "DIB1" ||
        DIB2MUX != "DIB2" || DIB3MUX != "DIB3" || DIB4MUX != "DIB4" || DIB5MUX != "DIB5" ||
        DIB6MUX != "DIB6" || DIB7MUX != "DIB7" || DIB8MUX != "DIB8" || DIB9MUX != "DIB9" ||
        DIB10MUX != "DIB10" || DIB11MUX != "DIB11" || DIB12MUX != "DIB12" || DIB13MUX != "DIB13" ||
        DIB14MUX != "DIB14" || DIB15MUX != "DIB15" || DIB16MUX != "DIB16" || DIB17MUX != "DIB17" ||
        DOB0MUX != "DOB0" || DOB1MUX != "DOB1" || DOB2MUX != "DOB2" || DOB3MUX != "DOB3" ||
        DOB4MUX != "DOB4" || DOB5MUX != "DOB5" || DOB6MUX != "DOB6" || DOB7MUX != "DOB7" ||
        DOB8MUX != "DOB8" || DOB9MUX != "DOB9" || DOB10MUX != "DOB10" || DOB11MUX != "DOB11" ||
        DOB12MUX != "DOB12" || DOB13MUX != "DOB13" || DOB14MUX != "DOB14" || DOB15MUX != "DOB15" ||
        DOB16MUX != "DOB16" || DOB17MUX != "DOB17") begin
      $display("DP16KD: %m: inverted pin selects are not modelled");
      $finish;
    end

  // ------------------------------------------------------------------ pins
  wire [17:0] dia = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] dib = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] ada = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] adb = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire [2:0]  csa = {CSA2, CSA1, CSA0};
  wire [2:0]  csb = {CSB2, CSB1, CSB0};

  wire [17:0] doa, dob;
  reg  [17:0] douta, doutb, doutw;
  reg  [17:0] registera, registerb, registerw;

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = doa;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = dob;

  wire clka = CLKAMUX == "INV" ? ~CLKA : CLKA;
  wire clkb = CLKBMUX == "INV" ? ~CLKB : CLKB;

  function [2:0] decode(input [8*5-1:0] text);
    decode = {text[16], text[8], text[0]};
  endfunction

  wire selecta = csa == decode(CSDECODE_A);
  wire selectb = csb == decode(CSDECODE_B);

  // ------------------------------------------------------------------ array
  reg [17:0] rows [0:1023];

  wire [64*320-1:0] initval = {
    INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
    INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
    INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
    INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
    INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
    INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
    INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
    INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00};

  integer r, bit_a, bit_b;
  initial begin
    for (r = 0; r < 1024; r = r + 1) rows[r] = initval[(r / 16) * 320 + (r % 16) * 20 +: 18];
    {douta, doutb, doutw} = 54'd0;
    {registera, registerb, registerw} = 54'd0;
    if (DATA_WIDTH_A != DATA_WIDTH_B || !(DATA_WIDTH_A == 1 || DATA_WIDTH_A == 2 || DATA_WIDTH_A == 4 ||
                                          DATA_WIDTH_A == 9 || DATA_WIDTH_A == 18 || DATA_WIDTH_A == 36)) begin
      $display("DP16KD %m: widths %0d/%0d not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
      $finish;
    end
  end

  // ------------------------------------------------------------------ addressing
  // Row and bit offset of the word at an address. A 36-bit word covers
  // rows 2i (low half) and 2i+1.
  function [9:0] row_of(input [13:0] address, input integer width);
    row_of = width == 36 ? {address[13:5], 1'b0} : address[13:4];
  endfunction

  function [4:0] offset_of(input [13:0] address, input integer width);
    reg [3:0] data_bit;
    begin
      case (width)
        1:       data_bit = address[3:0];
        2:       data_bit = {address[3:1], 1'b0};
        4:       data_bit = {address[3:2], 2'b0};
        default: data_bit = 4'd0;
      endcase
      if (width == 9)       offset_of = address[3] ? 5'd9 : 5'd0;
      else if (width >= 18) offset_of = 5'd0;
      else                  offset_of = {1'b0, data_bit} + (data_bit >= 4'd8 ? 5'd1 : 5'd0);
    end
  endfunction

  function [17:0] field_of(input integer width);
    case (width)
      1:       field_of = 18'h00001;
      2:       field_of = 18'h00003;
      4:       field_of = 18'h0000f;
      9:       field_of = 18'h001ff;
      default: field_of = 18'h3ffff;
    endcase
  endfunction

  // byte enables on the low address bits at 18 and 36 bits
  function [17:0] enable_of(input [1:0] enables);
    enable_of = {{9{enables[1]}}, {9{enables[0]}}};
  endfunction

  // ------------------------------------------------------------------ port A
  wire [9:0]  rowa    = row_of(ada, DATA_WIDTH_A);
  wire [4:0]  offseta = offset_of(ada, DATA_WIDTH_A);
  wire [17:0] fielda  = field_of(DATA_WIDTH_A) << offseta;
  wire [17:0] writea  = DATA_WIDTH_A >= 18 ? enable_of(ada[1:0]) : fielda;
  wire [17:0] shifta  = dia << offseta;
  wire [17:0] mergeda = (rows[rowa] & ~writea) | (shifta & writea);
  wire [17:0] writew  = enable_of(ada[3:2]);

  wire async_a = RESETMODE == "ASYNC" && RSTA;

  always @(posedge clka or posedge async_a)
    if (async_a || RSTA) begin
      douta     <= 18'd0;
      registera <= 18'd0;
    end else begin
      // Bits are written one by one, so that both ports can write other
      // words of one row at the same edge.
      if (CEA && selecta && WEA)
        for (bit_a = 0; bit_a < 18; bit_a = bit_a + 1) begin
          if (writea[bit_a])         rows[rowa][bit_a]     <= shifta[bit_a];
          if (WIDE && writew[bit_a]) rows[rowa + 1][bit_a] <= dib[bit_a];
        end
      if (CEA && selecta) begin
        if (!WEA || WRITEMODE_A == "READBEFOREWRITE")
          douta <= (rows[rowa] & fielda) >> offseta;
        else if (WRITEMODE_A == "WRITETHROUGH")
          douta <= (mergeda & fielda) >> offseta;
      end
      if (OCEA) registera <= douta;
    end

  // ------------------------------------------------------------------ port B
  wire [9:0]  rowb    = row_of(adb, DATA_WIDTH_B);
  wire [4:0]  offsetb = offset_of(adb, DATA_WIDTH_B);
  wire [17:0] fieldb  = field_of(DATA_WIDTH_B) << offsetb;
  wire [17:0] writeb  = DATA_WIDTH_B >= 18 ? enable_of(adb[1:0]) : fieldb;
  wire [17:0] shiftb  = dib << offsetb;
  wire [17:0] mergedb = (rows[rowb] & ~writeb) | (shiftb & writeb);

  wire async_b = RESETMODE == "ASYNC" && RSTB;

  always @(posedge clkb or posedge async_b)
    if (async_b || RSTB) begin
      {doutb, doutw}         <= 36'd0;
      {registerb, registerw} <= 36'd0;
    end else begin
      if (!WIDE && CEB && selectb && WEB)
        for (bit_b = 0; bit_b < 18; bit_b = bit_b + 1)
          if (writeb[bit_b]) rows[rowb][bit_b] <= shiftb[bit_b];
      if (CEB && selectb) begin
        if (WIDE)
          doutw <= rows[rowb + 1];
        if (WIDE || !WEB || WRITEMODE_B == "READBEFOREWRITE")
          doutb <= (rows[rowb] & fieldb) >> offsetb;
        else if (WRITEMODE_B == "WRITETHROUGH")
          doutb <= (mergedb & fieldb) >> offsetb;
      end
      if (OCEB) {registerb, registerw} <= {doutb, doutw};
    end

  // ------------------------------------------------------------------ outputs
  wire [17:0] outa = REGMODE_A == "OUTREG" ? registera : douta;
  wire [17:0] outb = REGMODE_B == "OUTREG" ? registerb : doutb;
  wire [17:0] outw = REGMODE_B == "OUTREG" ? registerw : doutw;

  assign doa = WIDE ? outb : outa;
  assign dob = WIDE ? outw : outb;

endmodule
