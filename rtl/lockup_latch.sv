// Scan lockup latch, open while the clock is low; kept where nothing reads it
// until the chains are stitched
module lockup_latch (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  (* keep *)
  sg13g2_dllrq_1 u_cell (
    .D       (data_in),
    .GATE_N  (clk),
    .RESET_B (1'b1),
    .Q       (data_out)
  );

endmodule
