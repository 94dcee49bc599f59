// Memory BIST collar with pin registers, macro BIST ports and a sticky compare.
module ftic_bist_collar #(
  parameter int MEMORY_LENGTH = 2,
  localparam int TERMS = 3 * MEMORY_LENGTH - 1,
  localparam int FIRST_HALF_BITS = 16 * ((TERMS + 1) / 2),
  localparam int SECOND_HALF_BITS = 16 * (TERMS / 2)
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             mbist_hold,
  input  logic             mbist_en,
  input  logic             mbist_req,
  input  logic             mbist_we,
  input  logic             mbist_port_b,
  input  logic [7:0]       mbist_addr,
  input  logic             mbist_data,
  input  logic             mbist_check,
  input  logic             mbist_clear,
  output logic [3:0]       mbist_fail,

  output logic             hold,
  output logic             bist_enable,   // case analysis point of the mbist mode
  output logic             bist_select_a,
  output logic             bist_select_b,
  output logic             bist_write,
  output logic             bist_read,
  output logic [7:0]       bist_address,
  output logic             bist_pattern,

  input  logic [1:0][63:0] kernel_data,     // each half zero-extended
  input  logic [63:0]      history_data_a,
  input  logic [63:0]      history_data_b
);

  logic       request;
  logic       port_b;
  logic       check;
  logic       clear;
  logic       check_stage [1:2];
  logic       port_b_stage [1:2];
  logic       expected_stage [1:2];
  logic [3:0] mismatch;

  // PIN REGISTERS
  // The address, data and write pins have no reset, so they move only at a
  // clock edge; rst_n stops an operation through the request alone. BIST_EN
  // has no reset either. It passes mbist_en through a second register when it
  // falls, so that after an rst_n assertion, which clears request and mbist_en
  // at once, it falls two or three edges later, with no operation in the cycle
  // before or after. Both registers hold 1 while BIST_EN is steady, so only
  // their first register sees the assertion.
  logic enable_first;

  always_ff @(posedge clk) begin
    enable_first <= mbist_en;
    bist_enable <= mbist_en | enable_first;
    bist_write <= mbist_we;
    bist_address <= mbist_addr;
    bist_pattern <= mbist_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= 1'b0;
      request <= 1'b0;
      port_b <= 1'b0;
      check <= 1'b0;
      clear <= 1'b0;
    end else begin
      hold <= mbist_hold;
      request <= mbist_req;
      port_b <= mbist_port_b;
      check <= mbist_check;
      clear <= mbist_clear;
    end
  end

  assign bist_select_a = request & ~port_b;
  assign bist_select_b = request & port_b;
  assign bist_read = ~bist_write;

  // COMPARE
  // A read taken from the pins in cycle C reaches the macro in C+1 and its pin register in C+2, and is compared in C+3.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 1; s <= 2; s++) begin
        check_stage[s] <= 1'b0;
        port_b_stage[s] <= 1'b0;
        expected_stage[s] <= 1'b0;
      end
    end else begin
      check_stage[1] <= request & bist_read & check;
      port_b_stage[1] <= port_b;
      expected_stage[1] <= bist_pattern;
      check_stage[2] <= check_stage[1];
      port_b_stage[2] <= port_b_stage[1];
      expected_stage[2] <= expected_stage[1];
    end
  end

  always_comb begin
    mismatch[0] = ~port_b_stage[2] & (kernel_data[0] != 64'({FIRST_HALF_BITS{expected_stage[2]}}));
    mismatch[1] = ~port_b_stage[2] & (kernel_data[1] != 64'({SECOND_HALF_BITS{expected_stage[2]}}));
    if (port_b_stage[2]) begin
      mismatch[2] = history_data_b[31:0] != {32{expected_stage[2]}};
      mismatch[3] = history_data_b[63:32] != {32{expected_stage[2]}};
    end else begin
      mismatch[2] = history_data_a[31:0] != {32{expected_stage[2]}};
      mismatch[3] = history_data_a[63:32] != {32{expected_stage[2]}};
    end
  end

  // STICKY FAIL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_fail <= '0;
    end else if (clear) begin
      mbist_fail <= '0;
    end else if (check_stage[2]) begin
      mbist_fail <= mbist_fail | mismatch;
    end
  end

endmodule
