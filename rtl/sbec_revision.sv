// Revision field of the ID register, one tie cell a bit so that a metal change can set it.
module sbec_revision #(
  parameter logic [7:0] VALUE = 8'h01
) (
  output logic [7:0] revision
);

  for (genvar index = 0; index < 8; index++) begin : g_bit
    if (VALUE[index]) begin : g_high
      (* keep *) TIEHIx1_ASAP7_75t_R u_tie (
        .H(revision[index])
      );
    end else begin : g_low
      (* keep *) TIELOx1_ASAP7_75t_R u_tie (
        .L(revision[index])
      );
    end
  end

endmodule
