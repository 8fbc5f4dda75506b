// Clock gate taken as a plain wire, for a single-clock proof
//
// The proof asserts that the sequencer's state and running flag never change
// in a cycle whose gate is closed, so the gated and the free clock give the
// same sequence of both.
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  assign GCLK = CLK;

endmodule
