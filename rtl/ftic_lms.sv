// LMS engine that turns reference words into KBANK_ADD pairs.
module ftic_lms (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [15:0] ref_data,
  input  logic        ref_valid,

  input  logic        lms_enable,
  input  logic [7:0]  lms_delay,
  input  logic [4:0]  lms_step,
  input  logic        bist_active,
  input  logic        kernel_swap,
  input  logic        accepted_clear,
  input  logic        dropped_clear,
  output logic [15:0] accepted,
  output logic [15:0] dropped,

  output logic        lms_req,
  output logic [2:0]  lms_op,
  output logic [1:0]  lms_slot,
  output logic        lms_half,
  output logic [7:0]  lms_addr,
  output logic [63:0] lms_data,
  input  logic        lms_open,
  input  logic        lms_grant,
  input  logic        lms_rsp_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] rsp_data        // sample low bits and the zero field are not needed
  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam logic [2:0] OP_HIST_READ = 3'd2;
  localparam logic [2:0] OP_KBANK_ADD = 3'd6;

  typedef struct packed {
    logic [15:0] ref_value;
    logic [1:0]  phase;
    logic [7:0]  address;
    logic [8:0]  age;        // t - m if the read issues next cycle
  } word_t;

  typedef struct packed {
    logic [9:0]  t0;
    logic [9:0]  t1;
    logic [16:0] error;
    logic [7:0]  kernel;
    logic [1:0]  slot;
  } job_t;

  // CYCLE COUNT
  logic [7:0] cycle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle <= '0;
    end else begin
      cycle <= cycle + 8'd1;
    end
  end

  // KERNEL LOADED
  // After a reset or a BIST run the kernel in use is not the bank set that its index names.
  // The first swap since then marks the kernel loaded on the edge at which the partitions take
  // it, four cycles after edge 5 of the first vector that uses it. The age counts from that
  // vector, so a word is taken only when its sample used the loaded kernel (age >= D).
  logic       swap_seen;
  logic       loaded;
  logic [8:0] loaded_age;    // holds at 256 and above

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swap_seen <= 1'b0;
      loaded <= 1'b0;
      loaded_age <= '0;
    end else if (bist_active) begin
      swap_seen <= 1'b0;
      loaded <= 1'b0;
      loaded_age <= '0;
    end else begin
      swap_seen <= kernel_swap;
      if (!loaded) begin
        loaded <= swap_seen;
        loaded_age <= 9'd4;
      end else if (!loaded_age[8]) begin
        loaded_age <= loaded_age + 9'd1;
      end
    end
  end

  // INPUT REGISTER
  logic        word_seen;
  logic [15:0] word_reference;
  logic [7:0]  word_address;
  logic        word_after_swap;
  logic [8:0]  word_age;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_seen <= 1'b0;
      word_reference <= '0;
      word_address <= '0;
      word_after_swap <= 1'b0;
      word_age <= '0;
    end else begin
      word_seen <= ref_valid && lms_enable;
      if (ref_valid) begin
        word_reference <= ref_data;
        word_address <= cycle - lms_delay;
        word_after_swap <= loaded && (loaded_age >= {1'b0, lms_delay});
        word_age <= {1'b0, lms_delay} + 9'd2;
      end
    end
  end

  // PHASE FROM THE GAP
  logic [4:0] gap;
  logic       seen_before;
  logic       locked;
  logic [1:0] phase;
  logic       next_locked;
  logic [1:0] next_phase;

  always_comb begin
    next_locked = 1'b0;
    next_phase = phase;
    if (seen_before && (gap == 5'd16)) begin
      next_locked = 1'b1;
      next_phase = 2'd0;
    end else if (seen_before && (gap == 5'd15) && locked && (phase != 2'd3)) begin
      next_locked = 1'b1;
      next_phase = phase + 2'd1;
    end
  end

  // Clearing CONTROL[1] returns the tracker to its reset state.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap <= '0;
      seen_before <= 1'b0;
      locked <= 1'b0;
      phase <= '0;
    end else if (!lms_enable) begin
      gap <= '0;
      seen_before <= 1'b0;
      locked <= 1'b0;
      phase <= '0;
    end else if (word_seen) begin
      gap <= 5'd1;
      seen_before <= 1'b1;
      locked <= next_locked;
      phase <= next_phase;
    end else if (gap != 5'd31) begin
      gap <= gap + 5'd1;
    end
  end

  // WAITING PLACES
  logic        word_take;
  logic        word_drop;
  logic        word_drop_full;
  logic [1:0]  place_valid;
  word_t       place [2];
  word_t       arrival;
  logic [15:0] head_ref_value;
  logic [1:0]  head_phase;
  logic [7:0]  head_address;
  logic        head_from_place;
  logic        head_valid;
  logic        window_ok;
  logic        read_req;
  logic        read_grant;
  logic        read_drop;
  logic        head_leaves;
  logic        pop;
  logic        push;
  word_t       aged [2];
  word_t       aged_arrival;
  logic        window_place;
  logic        window_arrival;
  logic [1:0]  next_valid;
  word_t       next_place [2];
  logic [1:0]  flight_count;
  logic        add_second;

  assign word_take = word_seen && next_locked && word_after_swap && !bist_active;
  assign word_drop = word_seen && !word_take;
  assign word_drop_full = word_take && place_valid[1];

  assign arrival = '{ref_value: word_reference, phase: next_phase, address: word_address, age: word_age};
  assign head_from_place = place_valid[0];
  assign head_ref_value = head_from_place ? place[0].ref_value : word_reference;
  assign head_phase = head_from_place ? place[0].phase : next_phase;
  assign head_address = head_from_place ? place[0].address : word_address;
  assign head_valid = head_from_place || word_take;

  // The read must reach the macro after the entry is written and before it is overwritten.
  assign window_place = (place[0].age >= (9'd5 + {7'd0, place[0].phase})) && (place[0].age <= 9'd255);
  assign window_arrival = (arrival.age >= (9'd5 + {7'd0, arrival.phase})) && (arrival.age <= 9'd255);
  assign window_ok = head_from_place ? window_place : window_arrival;

  assign read_req = head_valid && window_ok && !bist_active && (flight_count != 2'd2) && !add_second;
  assign read_grant = lms_grant && read_req;
  assign read_drop = head_valid && (bist_active || (!window_ok && lms_open && !add_second));
  assign head_leaves = read_grant || read_drop;

  assign pop = head_from_place && head_leaves;
  assign push = word_take && !place_valid[1] && (head_from_place || !head_leaves);

  // Ages step before the pop and push select, which keeps the grant out of the incrementers.
  always_comb begin
    aged[0] = place[0];
    aged[1] = place[1];
    aged_arrival = arrival;
    for (int index = 0; index < 2; index++) begin
      if (place[index].age != 9'd511) begin
        aged[index].age = place[index].age + 9'd1;
      end
    end
    aged_arrival.age = arrival.age + 9'd1;
  end

  always_comb begin
    if (pop) begin
      next_place[0] = place_valid[1] ? aged[1] : aged_arrival;
      next_valid[0] = place_valid[1] || push;
      next_valid[1] = 1'b0;
    end else begin
      next_place[0] = place_valid[0] ? aged[0] : aged_arrival;
      next_valid[0] = place_valid[0] || push;
      next_valid[1] = place_valid[1] || (place_valid[0] && push);
    end
    next_place[1] = (place_valid[1] && !pop) ? aged[1] : aged_arrival;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      place_valid <= '0;
      place[0] <= '0;
      place[1] <= '0;
    end else begin
      place_valid <= next_valid;
      place[0] <= next_place[0];
      place[1] <= next_place[1];
    end
  end

  // READS IN FLIGHT
  logic [17:0] flight [2];    // {ref_value, phase}, oldest first

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_count <= '0;
      flight[0] <= '0;
      flight[1] <= '0;
    end else begin
      case ({read_grant, lms_rsp_valid})
        2'b10: begin
          flight[flight_count[0]] <= {head_ref_value, head_phase};
          flight_count <= flight_count + 2'd1;
        end
        2'b01: begin
          flight[0] <= flight[1];
          flight_count <= flight_count - 2'd1;
        end
        2'b11: begin
          if (flight_count == 2'd2) begin
            flight[0] <= flight[1];
            flight[1] <= {head_ref_value, head_phase};
          end else begin
            flight[0] <= {head_ref_value, head_phase};
          end
        end
        default: begin
        end
      endcase
    end
  end

  // ENTRY
  logic        entry_take;
  logic        entry_drop;
  logic        entry_drop_full;
  job_t        arrived_job;
  logic [15:0] flight_reference;

  assign flight_reference = flight[0][17:2];
  assign entry_take = lms_rsp_valid && rsp_data[49] && !rsp_data[48] && !bist_active;
  assign entry_drop = lms_rsp_valid && !entry_take;

  assign arrived_job.t0 = rsp_data[9:0];
  assign arrived_job.t1 = rsp_data[19:10];
  assign arrived_job.error = {flight_reference[15], flight_reference} - {rsp_data[35], rsp_data[35:20]};
  assign arrived_job.kernel = rsp_data[47:40];
  assign arrived_job.slot = flight[0][1:0];

  // JOB BUFFER AND START
  logic        running;
  logic [3:0]  step_count;   // cycles since the start, saturating at 11
  logic        add_first_req;
  logic        add_first_grant;
  logic        add_second_grant;
  logic        engine_free;
  logic        buffer_valid;
  job_t        buffer;
  job_t        start_job;
  logic        start;
  logic        buffer_load;
  logic        buffer_drop;
  logic        engine_drop;
  logic        buffer_clk;

  assign engine_free = !running || add_second_grant;
  assign start = (buffer_valid || entry_take) && engine_free && !bist_active;
  assign start_job = buffer_valid ? buffer : arrived_job;
  assign buffer_load = entry_take && (buffer_valid == engine_free);
  assign entry_drop_full = entry_take && buffer_valid && !engine_free;
  assign buffer_drop = buffer_valid && bist_active;
  assign engine_drop = running && !add_second && bist_active;

  ftic_clock_gate u_buffer_gate (
    .clk       (clk),
    .enable    (buffer_load),
    .scan_en   (scan_en),
    .gated_clk (buffer_clk)
  );

  always_ff @(posedge buffer_clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer <= '0;
    end else begin
      buffer <= arrived_job;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_valid <= 1'b0;
    end else if (bist_active) begin
      buffer_valid <= 1'b0;
    end else if (buffer_load) begin
      buffer_valid <= 1'b1;
    end else if (start) begin
      buffer_valid <= 1'b0;
    end
  end

  // ENGINE CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      step_count <= '0;
      add_second <= 1'b0;
    end else if (engine_drop) begin
      running <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      step_count <= 4'd1;
      add_second <= 1'b0;
    end else if (add_second_grant) begin
      running <= 1'b0;
      add_second <= 1'b0;
    end else begin
      if (running && (step_count != 4'd11)) begin
        step_count <= step_count + 4'd1;
      end
      if (add_first_grant) begin
        add_second <= 1'b1;
      end
    end
  end

  // JOB REGISTERS
  job_t job;
  logic job_clk;

  ftic_clock_gate u_job_gate (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (job_clk)
  );

  always_ff @(posedge job_clk or negedge rst_n) begin
    if (!rst_n) begin
      job <= '0;
    end else begin
      job <= start_job;
    end
  end

  // REGRESSORS
  // One multiplier forms q0, q1 and r0 in turn. A second forms each cube in two
  // halves from the square just registered in phi, and each cube passes through its own register to phi.
  logic [2:0]         term;
  logic [9:0]         zero_sample;
  logic signed [9:0]  factor_first;
  logic signed [9:0]  factor_second;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [19:0] square_product;
  logic signed [25:0] cube_product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [18:0] cube_low;
  logic signed [17:0] cube_high;
  logic signed [9:0]  cube_sample;
  logic               regressor_active;
  logic               cube_load;
  logic [15:0]        cube;
  logic               cube_clk;
  logic [15:0]        phi;

  // Term is kept in its own register, off the step_count decode, for the multiplier path.
  // Outside its five cycles the multiplier already forms q0 of the waiting job, so a start does not steer it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      regressor_active <= 1'b0;
      term <= '0;
    end else if (engine_drop) begin
      regressor_active <= 1'b0;
      term <= '0;
    end else if (start) begin
      regressor_active <= 1'b1;
      term <= 3'd1;
    end else if (term == 3'd4) begin
      regressor_active <= 1'b0;
      term <= '0;
    end else if (regressor_active) begin
      term <= term + 3'd1;
    end
  end

  assign zero_sample = regressor_active ? job.t0 : start_job.t0;

  always_comb begin
    case (term)
      3'd1: factor_first = job.t1;
      default: factor_first = zero_sample;
    endcase
    case (term)
      3'd1: factor_second = job.t1;
      3'd2: factor_second = job.t1;
      default: factor_second = zero_sample;
    endcase
  end

  assign cube_sample = step_count[1] ? job.t1 : job.t0;
  assign square_product = factor_first * factor_second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cube_low <= '0;
      cube_high <= '0;
    end else begin
      cube_low <= cube_sample * $signed({1'b0, phi[7:0]});
      cube_high <= cube_sample * $signed(phi[15:8]);
    end
  end

  assign cube_product = 26'(cube_low) + (26'(cube_high) <<< 8);
  assign cube_load = running && ((step_count == 4'd2) || (step_count == 4'd3));

  ftic_clock_gate u_cube_gate (
    .clk       (clk),
    .enable    (cube_load),
    .scan_en   (scan_en),
    .gated_clk (cube_clk)
  );

  always_ff @(posedge cube_clk or negedge rst_n) begin
    if (!rst_n) begin
      cube <= '0;
    end else begin
      cube <= cube_product[24:9];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phi <= '0;
    end else if (term < 3'd3) begin
      phi <= square_product[19:4];
    end else begin
      phi <= cube;
    end
  end

  // STEPS
  // e times phi is split at bit 8 of phi, the same split the partition uses for its products.
  logic signed [25:0] low_part;
  logic signed [24:0] high_part;
  logic signed [33:0] round;
  logic signed [33:0] sum;
  logic [4:0]         sum_step;
  logic signed [33:0] shifted;
  logic [15:0]        step;

  // A step is rounded and shifted by one value of mu: the one held beside its sum.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_part <= '0;
      high_part <= '0;
      sum <= '0;
      sum_step <= '0;
    end else begin
      low_part <= $signed(job.error) * $signed({1'b0, phi[7:0]});
      high_part <= $signed(job.error) * $signed(phi[15:8]);
      sum <= 34'(low_part) + (34'(high_part) <<< 8) + round;
      sum_step <= lms_step;
    end
  end

  assign round = (lms_step == 5'd0) ? 34'sd0 : (34'sd1 <<< (lms_step - 5'd1));
  assign shifted = sum >>> sum_step;

  always_comb begin
    if (shifted > 34'sd32767) begin
      step = 16'h7fff;
    end else if (shifted < -34'sd32768) begin
      step = 16'h8000;
    end else begin
      step = shifted[15:0];
    end
  end

  // STEP HALVES
  // Step k enters at step_count k+3, so half 0 is complete from 6 and half 1 from 8.
  logic [47:0] half_low;
  logic [31:0] half_high;
  logic        low_shift;
  logic        high_shift;
  logic        low_clk;
  logic        high_clk;

  assign low_shift = running && (step_count >= 4'd3) && (step_count <= 4'd5);
  assign high_shift = running && ((step_count == 4'd6) || (step_count == 4'd7));

  ftic_clock_gate u_low_gate (
    .clk       (clk),
    .enable    (low_shift),
    .scan_en   (scan_en),
    .gated_clk (low_clk)
  );

  ftic_clock_gate u_high_gate (
    .clk       (clk),
    .enable    (high_shift),
    .scan_en   (scan_en),
    .gated_clk (high_clk)
  );

  always_ff @(posedge low_clk or negedge rst_n) begin
    if (!rst_n) begin
      half_low <= '0;
    end else begin
      half_low <= {step, half_low[47:16]};
    end
  end

  always_ff @(posedge high_clk or negedge rst_n) begin
    if (!rst_n) begin
      half_high <= '0;
    end else begin
      half_high <= {step, half_high[31:16]};
    end
  end

  // BUS REQUEST
  // A history read goes ahead of the first KBANK_ADD, and the second KBANK_ADD owns the cycle after the first.
  assign add_first_req = running && !add_second && (step_count >= 4'd10) && !bist_active;
  assign lms_req = add_second || read_req || add_first_req;
  assign add_first_grant = lms_grant && !add_second && !read_req;
  assign add_second_grant = lms_grant && add_second;

  always_comb begin
    if (add_second) begin
      lms_op = OP_KBANK_ADD;
      lms_slot = job.slot;
      lms_half = 1'b1;
      lms_addr = job.kernel;
      lms_data = {32'd0, half_high};
    end else if (read_req) begin
      lms_op = OP_HIST_READ;
      lms_slot = head_phase;
      lms_half = 1'b0;
      lms_addr = head_address;
      lms_data = '0;
    end else begin
      lms_op = OP_KBANK_ADD;
      lms_slot = job.slot;
      lms_half = 1'b0;
      lms_addr = job.kernel;
      lms_data = {16'd0, half_low};
    end
  end

  // COUNTERS
  logic [2:0]  drop_count;
  logic [16:0] dropped_sum;

  assign drop_count = 3'(word_drop) + 3'(word_drop_full) + 3'(read_drop) + 3'(entry_drop) + 3'(entry_drop_full) + 3'(buffer_drop) + 3'(engine_drop);
  assign dropped_sum = {1'b0, dropped} + {14'd0, drop_count};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted <= '0;
      dropped <= '0;
    end else begin
      if (accepted_clear) begin
        accepted <= '0;
      end else if (add_second_grant && (accepted != 16'hffff)) begin
        accepted <= accepted + 16'd1;
      end
      if (dropped_clear) begin
        dropped <= '0;
      end else if (dropped_sum[16]) begin
        dropped <= 16'hffff;
      end else begin
        dropped <= dropped_sum[15:0];
      end
    end
  end

endmodule
