// Output register, out_valid and the bypass pins of the four phases.
module ftic_combiner (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] chain,        // P3 out_e_out
  input  logic        bypass_enable,
  input  logic [3:0]  phase_bypass,
  output logic [63:0] out_data,
  output logic        out_valid,
  output logic [3:0]  bypass
);

  logic [3:0] cycle;

  // OUTPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
    end else begin
      out_data <= chain;
    end
  end

  // VALID
  // The counter reads c in cycle c after release, and vector 1 reaches out_data in cycle 13.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle <= '0;
      out_valid <= 1'b0;
    end else begin
      if (!out_valid) begin
        cycle <= cycle + 4'd1;
      end
      if (cycle == 4'd12) begin
        out_valid <= 1'b1;
      end
    end
  end

  // BYPASS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bypass <= '0;
    end else begin
      bypass <= phase_bypass | {4{bypass_enable}};
    end
  end

endmodule
