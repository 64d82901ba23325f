module EHXPLLL #(
  parameter CLKI_DIV        = 1,
  parameter CLKFB_DIV       = 1,
  parameter CLKOP_DIV       = 8,
  parameter CLKOS_DIV       = 8,
  parameter CLKOS2_DIV      = 8,
  parameter CLKOS3_DIV      = 8,
  parameter CLKOP_ENABLE    = "ENABLED",
  parameter CLKOS_ENABLE    = "DISABLED",
  parameter CLKOS2_ENABLE   = "DISABLED",
  parameter CLKOS3_ENABLE   = "DISABLED",
  parameter CLKOP_CPHASE    = 0,
  parameter CLKOS_CPHASE    = 0,
  parameter CLKOS2_CPHASE   = 0,
  parameter CLKOS3_CPHASE   = 0,
  parameter CLKOP_FPHASE    = 0,
  parameter CLKOS_FPHASE    = 0,
  parameter CLKOS2_FPHASE   = 0,
  parameter CLKOS3_FPHASE   = 0,
  parameter FEEDBK_PATH     = "CLKOP",
  parameter DPHASE_SOURCE   = "DISABLED",
  parameter PLLRST_ENA      = "DISABLED",
  parameter STDBY_ENABLE    = "DISABLED",
  parameter INTFB_WAKE      = "DISABLED",
  parameter OUTDIVIDER_MUXA = "DIVA",
  parameter OUTDIVIDER_MUXB = "DIVB",
  parameter OUTDIVIDER_MUXC = "DIVC",
  parameter OUTDIVIDER_MUXD = "DIVD"
) (
  input  logic CLKI,
  input  logic CLKFB,
  input  logic PHASESEL1,
  input  logic PHASESEL0,
  input  logic PHASEDIR,
  input  logic PHASESTEP,
  input  logic PHASELOADREG,
  input  logic STDBY,
  input  logic PLLWAKESYNC,
  input  logic RST,
  input  logic ENCLKOP,
  input  logic ENCLKOS,
  input  logic ENCLKOS2,
  input  logic ENCLKOS3,
  output logic CLKOP,
  output logic CLKOS,
  output logic CLKOS2,
  output logic CLKOS3,
  output logic LOCK,
  output logic INTLOCK,
  output logic REFCLK,
  output logic CLKINTFB
);

  // Icarus cannot compile the phase-tracking model of sim/ecp5, so this one runs each output
  // free at its nominal rate from the measured input period. Phases and dynamic steps are ignored.
  localparam integer FEEDBACK_DIV = FEEDBK_PATH == "CLKOS"  ? CLKOS_DIV :
                                    FEEDBK_PATH == "CLKOS2" ? CLKOS2_DIV :
                                    FEEDBK_PATH == "CLKOS3" ? CLKOS3_DIV : CLKOP_DIV;
  localparam integer LOCK_EDGES = 64;

  real    last_edge = 0.0;
  real    vco = 0.0;
  integer edges = 0;

  initial begin
    {CLKOP, CLKOS, CLKOS2, CLKOS3, LOCK} = 5'b0;
  end

  always @(posedge CLKI) begin
    if (last_edge > 0.0) vco = ($realtime - last_edge) * CLKI_DIV / (CLKFB_DIV * FEEDBACK_DIV);
    last_edge = $realtime;
    edges = RST ? 0 : edges + 1;
    LOCK = edges >= LOCK_EDGES;
  end

  always begin
    if (CLKOP_ENABLE == "ENABLED" && vco > 0.0) #(vco * CLKOP_DIV / 2.0) CLKOP = ~CLKOP;
    else #1;
  end

  always begin
    if (CLKOS_ENABLE == "ENABLED" && vco > 0.0) #(vco * CLKOS_DIV / 2.0) CLKOS = ~CLKOS;
    else #1;
  end

  always begin
    if (CLKOS2_ENABLE == "ENABLED" && vco > 0.0) #(vco * CLKOS2_DIV / 2.0) CLKOS2 = ~CLKOS2;
    else #1;
  end

  always begin
    if (CLKOS3_ENABLE == "ENABLED" && vco > 0.0) #(vco * CLKOS3_DIV / 2.0) CLKOS3 = ~CLKOS3;
    else #1;
  end

  assign INTLOCK  = LOCK;
  assign REFCLK   = CLKI;
  assign CLKINTFB = CLKOP;

endmodule
