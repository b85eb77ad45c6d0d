// port declaration of the ECP5 bidirectional pad, which synth_ecp5 maps to TRELLIS_IO
module BB (input I, input T, output O, inout B);
endmodule
