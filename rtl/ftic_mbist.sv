// March C- controller for the sixteen macros behind the partition collars.
module ftic_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mbist_mode,   // asynchronous pin

  output logic        block,        // arbiter stopped, STATUS[1]
  output logic        mbist_done,
  output logic        mbist_fail,
  output logic [15:0] fail_vector,  // MBIST_FAIL
  input  logic [15:0] fail_in,      // {P3, P2, P1, P0} fail bits

  output logic        mbist_hold,
  output logic        mbist_en,
  output logic        mbist_req,
  output logic        mbist_we,
  output logic        mbist_port_b,
  output logic [7:0]  mbist_addr,
  output logic        mbist_data,
  output logic        mbist_check,
  output logic        mbist_clear
);

  typedef enum logic [3:0] {
    IDLE,
    DRAIN,
    ENABLE,
    CLEAR,
    RUN,
    TAIL,
    DONE,
    STOP,
    ENABLE_OFF,
    SETTLE,
    SETTLE_LAST,
    HOLD_OFF
  } state_t;

  state_t     state;
  logic       mode;
  logic [3:0] count;
  logic [2:0] element;
  logic [7:0] address;
  logic       second;       // second operation of a paired element
  logic       port_b;
  logic       read_op;
  logic       paired;
  logic       down;
  logic       expect_one;
  logic       write_one;

  ftic_sync u_mode_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (mbist_mode),
    .q     (mode)
  );

  // ELEMENT DECODE
  // Elements 0 to 5 are w0, (r0,w1) up, (r1,w0) up, (r0,w1) down, (r1,w0) down, r0.
  assign paired = (element != 3'd0) && (element != 3'd5);
  assign read_op = (element != 3'd0) && !second;
  assign down = (element == 3'd3) || (element == 3'd4);
  assign expect_one = (element == 3'd2) || (element == 3'd4);
  assign write_one = (element == 3'd1) || (element == 3'd3);

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      count <= '0;
      element <= '0;
      address <= '0;
      second <= 1'b0;
      port_b <= 1'b0;
      block <= 1'b0;
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
      fail_vector <= '0;
      mbist_hold <= 1'b0;
      mbist_en <= 1'b0;
      mbist_req <= 1'b0;
      mbist_we <= 1'b0;
      mbist_port_b <= 1'b0;
      mbist_addr <= '0;
      mbist_data <= 1'b0;
      mbist_check <= 1'b0;
      mbist_clear <= 1'b0;
    end else begin
      mbist_clear <= 1'b0;
      case (state)
        IDLE: begin
          if (mode) begin
            block <= 1'b1;
            count <= 4'd15;
            state <= DRAIN;
          end
        end

        // Sixteen cycles let the update bus and any KBANK_ADD write finish.
        DRAIN: begin
          if (!mode) begin
            block <= 1'b0;
            state <= IDLE;
          end else if (count == 4'd0) begin
            mbist_hold <= 1'b1;
            state <= ENABLE;
          end else begin
            count <= count - 4'd1;
          end
        end

        ENABLE: begin
          if (!mode) begin
            state <= STOP;
          end else begin
            mbist_en <= 1'b1;
            state <= CLEAR;
          end
        end

        // The clear cycle keeps the macros idle in the cycle after BIST_EN changes.
        CLEAR: begin
          if (!mode) begin
            state <= STOP;
          end else begin
            mbist_clear <= 1'b1;
            mbist_fail <= 1'b0;
            element <= '0;
            address <= '0;
            second <= 1'b0;
            port_b <= 1'b0;
            state <= RUN;
          end
        end

        RUN: begin
          if (!mode) begin
            state <= STOP;
          end else begin
            mbist_req <= 1'b1;
            mbist_we <= !read_op;
            mbist_check <= read_op;
            mbist_data <= read_op ? expect_one : write_one;
            mbist_addr <= down ? ~address : address;
            mbist_port_b <= port_b;
            if (paired && !second) begin
              second <= 1'b1;
            end else begin
              second <= 1'b0;
              address <= address + 8'd1;
              if (address == 8'd255) begin
                if (element != 3'd5) begin
                  element <= element + 3'd1;
                end else if (!port_b) begin
                  element <= '0;
                  port_b <= 1'b1;
                end else begin
                  count <= 4'd6;
                  state <= TAIL;
                end
              end
            end
          end
        end

        // Partitions compare a read at most four cycles after it was on their pins.
        TAIL: begin
          mbist_req <= 1'b0;
          mbist_we <= 1'b0;
          mbist_check <= 1'b0;
          mbist_data <= 1'b0;
          if (!mode) begin
            state <= STOP;
          end else if (count == 4'd0) begin
            mbist_done <= 1'b1;
            mbist_fail <= |fail_in;
            fail_vector <= fail_in;
            state <= DONE;
          end else begin
            count <= count - 4'd1;
          end
        end

        DONE: begin
          if (!mode) begin
            state <= STOP;
          end
        end

        // EXIT
        // At the collar pins BIST_EN falls two cycles after the last operation and the hold two cycles after BIST_EN.
        STOP: begin
          mbist_done <= 1'b0;
          mbist_req <= 1'b0;
          mbist_we <= 1'b0;
          mbist_check <= 1'b0;
          mbist_data <= 1'b0;
          state <= ENABLE_OFF;
        end

        ENABLE_OFF: begin
          mbist_en <= 1'b0;
          state <= SETTLE;
        end

        SETTLE: begin
          state <= SETTLE_LAST;
        end
        SETTLE_LAST: begin
          state <= HOLD_OFF;
        end

        default: begin
          mbist_hold <= 1'b0;
          block <= 1'b0;
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
