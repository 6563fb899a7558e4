// Walsh chip signs of one lane, for injection and, one period later, for despreading
module code_generator (
  input  logic       clk,
  input  logic       row_clk,
  input  logic       rst_n,
  input  logic [4:0] row,
  input  logic       period_start,
  input  logic       sign_load,
  input  logic [4:0] code_chip,
  input  logic [4:0] bcast_chip,
  output logic       inj,
  output logic       sign
);

  // Row copies
  // row_clk runs only in cycles with period_start or sign_load.
  logic [4:0] injection_row;
  logic [4:0] despread_row;

  always_ff @(posedge row_clk or negedge rst_n) begin
    if (!rst_n) begin
      injection_row <= '0;
      despread_row  <= '0;
    end else begin
      if (period_start) begin
        injection_row <= row;
      end
      if (sign_load) begin
        despread_row <= injection_row;
      end
    end
  end

  // Chip signs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inj  <= 1'b0;
      sign <= 1'b0;
    end else begin
      inj  <= ^(injection_row & code_chip);
      sign <= ^(despread_row & bcast_chip);
    end
  end

endmodule
