// Idle interpolator invariant

module interpolator_idle (
  input logic       busy,
  input logic [8:0] out_word,
  input logic       round_valid
);

  (* keep *) logic holds;

  assign holds = busy || (out_word == 9'd0 && !round_valid);

endmodule

bind pe_interpolator interpolator_idle u_idle (
  .busy        (busy),
  .out_word    (out_word),
  .round_valid (round_valid)
);
