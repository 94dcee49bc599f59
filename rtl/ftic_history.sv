// History ring of 256 entries, written every cycle and read by HIST_READ.
module ftic_history (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        hold,

  input  logic [63:0] entry,
  input  logic        history_read,   // HIST_READ acts
  input  logic        history_hit,    // it reads the entry being written
  input  logic [7:0]  command_address,

  input  logic        bist_enable,
  input  logic        bist_select_a,
  input  logic        bist_select_b,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [7:0]  bist_address,
  input  logic        bist_pattern,

  output logic        writing,
  output logic [7:0]  write_address,
  output logic [63:0] read_data,
  output logic [63:0] read_data_a      // BIST only
);

  // WRITE ADDRESS
  // Resets to -8, so the entry of vector m lands at address m mod 256 in cycle m+8.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address <= 8'd248;
    end else begin
      write_address <= write_address + 8'd1;
    end
  end

  // No write while the partition is in reset, so a long reset leaves the ring as it was.
  logic running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  assign writing = running & ~hold;

  // MACROS
  // Port B never reads the address that port A writes in the same cycle; the bus node answers such a read.
  for (genvar s = 0; s < 2; s++) begin : g_slice
    ftic_sram_history u_sram (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .write_enable  (writing),
      .write_address (write_address),
      .write_data    (entry[32 * s +: 32]),
      .read_enable   (~hold & history_read & ~history_hit),
      .read_address  (command_address),
      .bist_enable   (bist_enable),
      .bist_select_a (bist_select_a),
      .bist_select_b (bist_select_b),
      .bist_write    (bist_write),
      .bist_read     (bist_read),
      .bist_address  (bist_address),
      .bist_data     ({32{bist_pattern}}),
      .read_data_a   (read_data_a[32 * s +: 32]),
      .read_data_b   (read_data[32 * s +: 32])
    );
  end

endmodule
