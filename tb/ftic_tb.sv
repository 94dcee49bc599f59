`timescale 1ns/1ps

module ftic_tb;

    localparam int STIM_DEPTH     = 32768;
    localparam int HOST_DEPTH     = 1024;
    localparam int ACK_TIMEOUT    = 400;       // reg_clk cycles
    localparam int ERROR_PRINTS   = 20;
    localparam real REG_PERIOD_NS = 40.0;
    localparam real REG_OFFSET_NS = 13.0;

    // HOST OPERATIONS
    localparam logic [7:0] OP_WRITE       = 8'h01;
    localparam logic [7:0] OP_READ        = 8'h02;
    localparam logic [7:0] OP_READ_EITHER = 8'h03;
    localparam logic [7:0] OP_POLL        = 8'h04;
    localparam logic [7:0] OP_MBIST       = 8'h05;
    localparam logic [7:0] OP_PINS        = 8'h06;
    localparam logic [7:0] OP_WAIT_DONE   = 8'h07;
    localparam logic [7:0] OP_REG_RESET   = 8'h08;
    localparam logic [7:0] OP_WRITE_ABORT = 8'h09;
    localparam logic [7:0] OP_READ_ABORT  = 8'h0A;
    localparam logic [7:0] OP_READ_MARCH  = 8'h0B;
    localparam logic [7:0] OP_READ_LANES  = 8'h0C;
    localparam logic [7:0] OP_READ_RESET  = 8'h0D;
    localparam logic [7:0] OP_END         = 8'hFF;

    // EXPECTATION FLAGS
    localparam int FLAG_VALID    = 0;
    localparam int FLAG_EXACT    = 1;
    localparam int FLAG_WINDOW   = 2;
    localparam int FLAG_TOGETHER = 3;
    localparam int FLAG_START    = 4;
    localparam int FLAG_MEASURE  = 5;

    // PINS
    logic        clk;
    logic        reg_clk;
    logic        rst_n;
    logic        reg_rst_n;
    logic [13:0] adc0_data;
    logic [13:0] adc1_data;
    logic [13:0] adc2_data;
    logic [13:0] adc3_data;
    logic [63:0] out_data;
    logic        out_valid;
    logic [15:0] ref_data;
    logic        ref_valid;
    logic        reg_req;
    logic        reg_we;
    logic [15:0] reg_addr;
    logic [31:0] reg_wdata;
    logic        reg_ack;
    logic [31:0] reg_rdata;
    logic        test_mode;
    logic        case_test_mode;
    logic        scan_en;
    logic [5:0]  scan_in;
    logic [5:0]  scan_out;
    logic        mbist_mode;
    logic        mbist_done;
    logic        mbist_fail;

    frome_tic dut (
        .clk        (clk),
        .adc0_data  (adc0_data),
        .adc1_data  (adc1_data),
        .adc2_data  (adc2_data),
        .adc3_data  (adc3_data),
        .out_data   (out_data),
        .out_valid  (out_valid),
        .ref_data   (ref_data),
        .ref_valid  (ref_valid),
        .rst_n      (rst_n),
        .reg_clk    (reg_clk),
        .reg_rst_n  (reg_rst_n),
        .reg_req    (reg_req),
        .reg_we     (reg_we),
        .reg_addr   (reg_addr),
        .reg_wdata  (reg_wdata),
        .reg_ack    (reg_ack),
        .reg_rdata  (reg_rdata),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .scan_in    (scan_in),
        .scan_out   (scan_out),
        .mbist_mode (mbist_mode),
        .mbist_done (mbist_done),
        .mbist_fail (mbist_fail)
    );

    // CASE DATA
    // Stimulus and expectation rows carry a repeat count in their top 16 bits.
    // Events are the cycles of reference words and of rst_n changes. A reset
    // event carries the level in bit 0 and, in bits 11:8, how many sixteenths
    // of a period after the falling clock edge rst_n falls. Bit 12 asks for a
    // pulse instead, for test_mode only: rst_n falls after the next rising
    // edge and rises one period later, while clk is held high.
    // Info holds the length, the host operations, the cycle limit and the
    // options (bit 0 test_mode, bit 1 kernel macros filled at power-up).
    logic [71:0]  stim        [STIM_DEPTH];
    logic [51:0]  events      [STIM_DEPTH];
    logic [87:0]  expect_line [STIM_DEPTH];
    logic [63:0]  alternate   [STIM_DEPTH];
    logic [159:0] host        [HOST_DEPTH];
    logic [31:0]  info        [8];
    logic [63:0]  seen        [STIM_DEPTH];
    logic [63:0]  expected    [STIM_DEPTH];
    logic [7:0]   expected_flags [STIM_DEPTH];

    string case_files [6] = '{"info.hex", "stim.hex", "events.hex", "expect.hex", "window.hex", "host.hex"};
    string test_name;
    string case_path;
    string missing;
    real   period_ns;
    int    stim_length;
    int    host_length;
    int    cycle_limit;
    int    errors;
    int    cycle;
    bit    stream_done;
    bit    host_done;
    logic [31:0] fault_expect;
    bit    fault_run;

    task automatic fail(input string message);
        errors++;
        if (errors <= ERROR_PRINTS)
            $display("BENCH FAIL: cycle %0d: %s", cycle, message);
    endtask

    initial begin
        errors = 0;
        cycle = 0;
        stream_done = 0;
        host_done = 0;
        fault_expect = 0;
        fault_run = 0;
        missing = "";
        for (int i = 0; i < 8; i++)
            info[i] = 0;
        if (!$value$plusargs("test=%s", test_name))
            test_name = "";
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 7.5;
        if ($value$plusargs("mbist_expect=%h", fault_expect))
            fault_run = 1;
        case_path = {"tests/cases/", test_name, "/"};
        foreach (case_files[i]) begin
            int file;
            file = 0;
            if (test_name != "")
                file = $fopen({case_path, case_files[i]}, "r");
            if (file == 0)
                missing = {case_path, case_files[i]};
            else
                $fclose(file);
        end
        if (missing == "") begin
            $readmemh({case_path, "info.hex"}, info);
            $readmemh({case_path, "stim.hex"}, stim);
            $readmemh({case_path, "events.hex"}, events);
            $readmemh({case_path, "expect.hex"}, expect_line);
            $readmemh({case_path, "window.hex"}, alternate);
            $readmemh({case_path, "host.hex"}, host);
        end
        stim_length = info[0];
        host_length = info[1];
        cycle_limit = info[2];
        case_test_mode = info[3][0];
        if (missing != "" || stim_length == 0 || stim_length > STIM_DEPTH || host_length == 0
            || host_length > HOST_DEPTH) begin
            $display("BENCH FAIL: no usable case for +test=%s (%s)", test_name, missing);
            $finish;
        end else if (info[3][1] != $test$plusargs("sram_fill")) begin
            $display("BENCH FAIL: +test=%s %s +sram_fill", test_name, info[3][1] ? "needs" : "must run without");
            $finish;
        end else begin
            $display("test %s: %0d cycles, %0d host operations, clk %0.3f ns, test_mode %b", test_name,
                     stim_length, host_length, period_ns, case_test_mode);
        end
    end

    // CLOCKS AND RESETS
    // Both resets are asserted at 1 ns so that every flop is reset before the
    // first clock edge, whatever state the simulation starts from. test_mode
    // is held high across that edge: the partitions' synchronised reset may
    // start low from a random state, and would then give their flops no edge
    // to clear on, so it follows rst_n through the bypass until 2 ns.
    initial begin
        clk = 0;
        reg_clk = 0;
        rst_n = 1;
        reg_rst_n = 1;
        test_mode = 1;
        adc0_data = 0;
        adc1_data = 0;
        adc2_data = 0;
        adc3_data = 0;
        ref_data = 0;
        ref_valid = 0;
        reg_req = 0;
        reg_we = 0;
        reg_addr = 0;
        reg_wdata = 0;
        scan_en = 0;
        scan_in = 0;
        mbist_mode = 0;
        #1;
        rst_n = 0;
        reg_rst_n = 0;
        #1;
        test_mode = case_test_mode;
    end

    bit clock_held;

    initial begin
        clock_held = 0;
        #(period_ns / 2.0);
        forever begin
            clk = 1;
            #(period_ns / 2.0);
            wait (!clock_held);
            clk = 0;
            #(period_ns / 2.0);
        end
    end

    initial begin
        #(REG_OFFSET_NS);
        forever begin
            reg_clk = 1;
            #(REG_PERIOD_NS / 2.0);
            reg_clk = 0;
            #(REG_PERIOD_NS / 2.0);
        end
    end

    // STREAM AND OUTPUT CHECKS
    logic [3:0] lane_switched;
    logic       all_switched;
    logic       stimulus_rst_n;

    task automatic check_window(input logic [7:0] flags, input logic [63:0] first,
                                input logic [63:0] second, input logic [63:0] value);
        int at_first;
        int at_second;
        if (flags[FLAG_START]) begin
            lane_switched = 0;
            all_switched = 0;
        end
        at_first = 0;
        at_second = 0;
        for (int lane = 0; lane < 4; lane++) begin
            logic [15:0] a;
            logic [15:0] b;
            logic [15:0] v;
            a = first[16 * lane +: 16];
            b = second[16 * lane +: 16];
            v = value[16 * lane +: 16];
            if (a == b) begin
                if (v != a)
                    fail($sformatf("lane %0d is %h, expected %h", lane, v, a));
            end else if (v == b) begin
                at_second++;
                lane_switched[lane] = 1;
            end else if (v == a) begin
                at_first++;
                if (lane_switched[lane] && !flags[FLAG_TOGETHER])
                    fail($sformatf("lane %0d went back to the old value %h", lane, v));
            end else begin
                fail($sformatf("lane %0d is %h, expected %h or %h", lane, v, a, b));
            end
        end
        if (flags[FLAG_TOGETHER]) begin
            if (at_first != 0 && at_second != 0)
                fail($sformatf("lanes switch on different vectors (out_data %h)", value));
            if (all_switched && at_first != 0)
                fail($sformatf("lanes went back to the old value (out_data %h)", value));
            if (at_second != 0)
                all_switched = 1;
        end
    endtask

    localparam logic [3:0] EVENT_RESET     = 4'h1;
    localparam logic [3:0] EVENT_REFERENCE = 4'h2;

    int reset_offset;
    bit reset_pulse;

    task automatic check_reset_outputs();
        if (out_valid !== 1'b0)
            fail("out_valid did not fall at once with rst_n");
        if (out_data !== '0)
            fail($sformatf("out_data is %h just after rst_n fell, expected zero", out_data));
    endtask

    // A late reset falls between the falling and the next rising clock edge.
    task automatic late_reset(input int offset);
        #(offset * period_ns / 16.0);
        rst_n = 0;
        #0.1;
        check_reset_outputs();
    endtask

    // The registers clear on the pulse itself, with no edge to load them.
    task automatic pulse_reset();
        clock_held = 1;
        @(posedge clk);
        #(period_ns / 4.0);
        rst_n = 0;
        #0.1;
        check_reset_outputs();
        #(period_ns);
        rst_n = 1;
        #(period_ns / 4.0);
        clock_held = 0;
    endtask

    int stim_row;
    int stim_left;
    int expect_row;
    int expect_left;
    int alternate_row;
    int event_row;

    initial begin
        event_row = 0;
        reset_offset = 0;
        reset_pulse = 0;
        stimulus_rst_n = 0;
        lane_switched = 0;
        all_switched = 0;
        stim_row = 0;
        expect_row = 0;
        alternate_row = 0;
        stim_left = 0;
        expect_left = 0;
    end

    // Edges before the resets are asserted belong to the random start.
    always @(negedge clk) if ($realtime > 2.0) begin
        logic [7:0]  flags;
        logic [63:0] value;
        logic [55:0] words;
        logic        reference;
        logic [15:0] reference_data;
        reference = 0;
        reference_data = 0;
        if (cycle < stim_length) begin
            if (expect_left == 0)
                expect_left = expect_line[expect_row][87:72];
            if (stim_left == 0)
                stim_left = stim[stim_row][71:56];
            flags = expect_line[expect_row][71:64];
            value = expect_line[expect_row][63:0];
            if (out_valid !== flags[FLAG_VALID])
                fail($sformatf("out_valid is %b, expected %b", out_valid, flags[FLAG_VALID]));
            if (flags[FLAG_EXACT] && out_data !== value)
                fail($sformatf("out_data is %h, expected %h", out_data, value));
            // The cycle before out_valid rises carries a vector from pipeline
            // registers that are not reset, so only the zero cycles are checked.
            if (!flags[FLAG_VALID] && value == '0 && out_data !== '0)
                fail($sformatf("out_data is %h while out_valid is low, expected zero", out_data));
            if (flags[FLAG_WINDOW]) begin
                check_window(flags, value, alternate[alternate_row], out_data);
                alternate_row++;
            end
            seen[cycle] = out_data;
            expected[cycle] = value;
            expected_flags[cycle] = flags;
            words = stim[stim_row][55:0];
            while (event_row < STIM_DEPTH && events[event_row][51:20] == cycle) begin
                if (events[event_row][19:16] == EVENT_RESET) begin
                    stimulus_rst_n = events[event_row][0];
                    reset_offset = events[event_row][11:8];
                    reset_pulse = events[event_row][12];
                end
                else if (events[event_row][19:16] == EVENT_REFERENCE) begin
                    reference = 1;
                    reference_data = events[event_row][15:0];
                end
                event_row++;
            end
            expect_left--;
            if (expect_left == 0)
                expect_row++;
            stim_left--;
            if (stim_left == 0)
                stim_row++;
        end else begin
            words = stim[stim_row == 0 ? 0 : stim_row - 1][55:0];
            stream_done = 1;
        end
        adc0_data <= words[13:0];
        adc1_data <= words[27:14];
        adc2_data <= words[41:28];
        adc3_data <= words[55:42];
        ref_data <= reference_data;
        ref_valid <= reference;
        if (rst_n && !stimulus_rst_n && reset_pulse) begin
            fork
                pulse_reset();
            join_none
        end else if (rst_n && !stimulus_rst_n && reset_offset != 0) begin
            fork
                late_reset(reset_offset);
            join_none
        end else if (rst_n && !stimulus_rst_n) begin
            rst_n <= 0;
            #1;
            check_reset_outputs();
        end else begin
            rst_n <= stimulus_rst_n;
        end
        cycle <= cycle + 1;
    end

    // WATCHDOG
    always @(negedge clk)
        if ($realtime > 2.0 && cycle_limit != 0 && cycle > cycle_limit) begin
            fail("watchdog: the run did not finish in time");
            finish_run();
        end

    // REGISTER PORT
    int reg_cycle;
    int last_reset_cycle;
    logic ack_before;
    logic req_sampled;
    logic [31:0] rdata_held;
    bit verbose;
    realtime ack_rise_time;
    realtime write_ack_time;
    realtime reset_fall_time;
    realtime reset_rise_time;

    initial begin
        reg_cycle = 0;
        last_reset_cycle = 0;
        ack_before = 0;
        req_sampled = 0;
        rdata_held = 0;
        verbose = $test$plusargs("verbose");
        ack_rise_time = 0;
        write_ack_time = 0;
        reset_fall_time = 0;
        reset_rise_time = 0;
    end

    // reg_ack may rise while rst_n is asserted only for an access performed
    // before the assertion, within two reg_clk cycles of it. rst_n may also
    // fall just after the rise, so the rise is judged when it happens.
    always @(posedge reg_ack) begin
        ack_rise_time = $realtime;
        if ($realtime > 2.0 && !rst_n && $realtime - reset_fall_time > 2 * REG_PERIOD_NS)
            fail($sformatf("reg_ack rose while rst_n is asserted, %0.1f ns after it fell",
                           $realtime - reset_fall_time));
    end

    always @(negedge rst_n)
        if ($realtime > 2.0)
            reset_fall_time = $realtime;

    always @(posedge rst_n)
        if ($realtime > 2.0)
            reset_rise_time = $realtime;

    // The host changes its pins only at falling edges, so this is the
    // request that the port saw.
    always @(posedge reg_clk)
        if ($realtime > 2.0)
            req_sampled = reg_req;

    // A reset pin counts as recent for a few reg_clk cycles after it rises,
    // because the synchronizers hold the reset that long.
    always @(negedge reg_clk) if ($realtime > 2.0) begin
        reg_cycle <= reg_cycle + 1;
        if (!rst_n || !reg_rst_n)
            last_reset_cycle <= reg_cycle;
        if (!reg_rst_n && reg_ack)
            fail("reg_ack is high while reg_rst_n is asserted");
        if (reg_ack && !ack_before && !req_sampled)
            fail("reg_ack rose without a request");
        if (!reg_ack && ack_before && req_sampled && reg_cycle - last_reset_cycle > 8)
            fail("reg_ack fell while the request was still high");
        if (reg_ack && ack_before && reg_rdata != rdata_held)
            fail("reg_rdata changed while reg_ack was high");
        ack_before <= reg_ack;
        rdata_held <= reg_rdata;
    end

    task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                          output logic [31:0] result);
        int waited;
        reg_we = write;
        reg_addr = address;
        reg_wdata = data;
        reg_req = 1;
        waited = 0;
        do begin
            @(negedge reg_clk);
            waited++;
        end while (!reg_ack && waited < ACK_TIMEOUT);
        if (!reg_ack)
            fail($sformatf("no reg_ack for %s of %h", write ? "write" : "read", address));
        if (write)
            write_ack_time = ack_rise_time;
        result = reg_rdata;
        reg_req = 0;
        waited = 0;
        do begin
            @(negedge reg_clk);
            waited++;
        end while (reg_ack && waited < ACK_TIMEOUT);
        if (reg_ack)
            fail($sformatf("reg_ack stays high after the %s of %h", write ? "write" : "read", address));
        @(negedge reg_clk);
    endtask

    task automatic abort_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                                input int hold);
        reg_we = write;
        reg_addr = address;
        reg_wdata = data;
        reg_req = 1;
        repeat (hold)
            @(negedge reg_clk);
        reg_rst_n = 0;
        reg_req = 0;
        repeat (3)
            @(negedge reg_clk);
        reg_rst_n = 1;
    endtask

    // A read after an rst_n that met a write to the same register. A write
    // acknowledged before rst_n rose again was performed before the reset and
    // must not be performed again, so the read gives the reset value.
    // Otherwise the request waited and may have been performed after the
    // release.
    task automatic read_after_reset(input logic [15:0] address, input logic [31:0] reset_value,
                                    input logic [31:0] written);
        logic [31:0] result;
        real         after;
        after = (reset_fall_time - write_ack_time) / period_ns;
        access(0, address, 0, result);
        if (verbose)
            $display("rst_n %0.1f cycles after reg_ack of the write, then %h reads %h", after, address, result);
        if (write_ack_time < reset_rise_time && result !== reset_value)
            fail($sformatf("read of %h gave %h after an rst_n %0.1f cycles after reg_ack of its write, expected %h",
                           address, result, after, reset_value));
        else if (result !== reset_value && result !== written)
            fail($sformatf("read of %h gave %h, expected %h or %h", address, result, reset_value, written));
    endtask

    // One word of count consecutive kernel sets after a March run stopped in
    // its first element. Each word reads as written by the March or as it
    // was, and the written ones come first because the element runs upward.
    task automatic read_march(input logic [15:0] address, input int count, input logic [31:0] written,
                              input logic [31:0] kept);
        logic [31:0] result;
        bit          kept_seen;
        kept_seen = 0;
        for (int set = 0; set < count; set++) begin
            access(0, address + 16'(4 * set), 0, result);
            if (verbose)
                $display("March read of %h gave %h", address + 16'(4 * set), result);
            if (result === kept)
                kept_seen = 1;
            else if (result !== written)
                fail($sformatf("read of %h gave %h, expected %h or %h", address + 16'(4 * set), result,
                               written, kept));
            else if (kept_seen)
                fail($sformatf("March wrote %h but not the set below it", address + 16'(4 * set)));
        end
    endtask

    // HOST SCRIPT
    initial begin
        logic [159:0] op;
        logic [7:0]  code;
        logic [7:0]  options;
        logic [15:0] address;
        logic [31:0] data;
        logic [31:0] other;
        int          start;
        int          deadline;
        int          start_seen;
        logic [31:0] result;

        wait (host_length != 0);
        #2;
        @(negedge reg_clk);
        reg_rst_n = 1;
        @(negedge reg_clk);
        for (int index = 0; index < host_length; index++) begin
            op = host[index];
            code = op[159:152];
            options = op[151:144];
            address = op[143:128];
            data = op[127:96];
            other = op[95:64];
            start = op[63:32];
            deadline = op[31:0];
            if (options[0])
                data = fault_expect;
            // mbist_fail (bit 1 of the pins) and STATUS[3] hold only in a fault run
            if (options[1] && !fault_run)
                data = data & ~32'hA;
            // After a stopped run only the faulty macros and the fail flags may
            // be set, and then only in a fault run.
            if (options[2])
                other = other & ~fault_expect;
            if (options[3] && fault_run)
                other = other & ~32'hA;
            if (code == OP_END)
                break;
            while (cycle < start)
                @(negedge reg_clk);
            start_seen = cycle;
            case (code)
                OP_WRITE: access(1, address, data, result);
                OP_READ: begin
                    access(0, address, 0, result);
                    if ((result & other) !== data)
                        fail($sformatf("read of %h gave %h, expected %h under mask %h", address, result,
                                       data, other));
                end
                OP_READ_EITHER: begin
                    access(0, address, 0, result);
                    if (result !== data && result !== other)
                        fail($sformatf("read of %h gave %h, expected %h or %h", address, result, data,
                                       other));
                end
                OP_POLL: begin
                    do
                        access(0, address, 0, result);
                    while ((result & other) !== data && cycle <= deadline);
                end
                OP_MBIST: begin
                    mbist_mode = data[0];
                    @(negedge reg_clk);
                end
                OP_PINS: begin
                    if ((({mbist_fail, mbist_done}) & other[1:0]) !== data[1:0])
                        fail($sformatf("mbist_done %b and mbist_fail %b, expected %b under mask %b",
                                       mbist_done, mbist_fail, data[1:0], other[1:0]));
                end
                OP_WAIT_DONE: begin
                    while (mbist_done !== 1'b1 && cycle <= deadline)
                        @(negedge reg_clk);
                end
                OP_REG_RESET: begin
                    reg_rst_n = 0;
                    repeat (data)
                        @(negedge reg_clk);
                    reg_rst_n = 1;
                end
                OP_WRITE_ABORT: abort_access(1, address, data, other);
                OP_READ_ABORT: abort_access(0, address, 0, other);
                OP_READ_MARCH: read_march(address, options[7:4], data, other);
                OP_READ_RESET: read_after_reset(address, data, other);
                OP_READ_LANES: begin
                    access(0, address, 0, result);
                    for (int lane = 0; lane < 2; lane++)
                        if (result[16 * lane +: 16] !== data[16 * lane +: 16]
                            && result[16 * lane +: 16] !== other[16 * lane +: 16])
                            fail($sformatf("read of %h gave %h, expected each half from %h or %h", address,
                                           result, data, other));
                end
                default: fail($sformatf("unknown host operation %h", code));
            endcase
            if (verbose)
                $display("host %0d: op %h address %h from cycle %0d to %0d (window %0d to %0d)", index, code,
                         address, start_seen, cycle, start, deadline);
            if (deadline != 0 && cycle > deadline)
                fail($sformatf("host operation %0d (%h at %h) ended in cycle %0d, after its deadline %0d",
                               index, code, address, cycle, deadline));
        end
        host_done = 1;
    end

    // FIGURES AND VERDICT
    task automatic figures();
        int first;
        int last;
        int lag_best [4];
        int matched;
        int samples;
        int span;
        int lag_max;
        int lag_min;
        first = -1;
        last = -1;
        for (int c = 0; c < stim_length; c++)
            if (expected_flags[c][FLAG_MEASURE]) begin
                if (first < 0)
                    first = c;
                last = c;
            end
        if (first < 0)
            return;
        samples = 0;
        for (int c = first; c <= last; c++)
            for (int lane = 0; lane < 4; lane++)
                if (expected_flags[c][FLAG_VALID] && seen[c][16 * lane +: 16] == expected[c][16 * lane +: 16])
                    samples++;
        span = last - first + 1;
        for (int lane = 0; lane < 4; lane++) begin
            int best;
            lag_best[lane] = -1;
            best = -1;
            for (int lag = 1; lag <= 24; lag++) begin
                matched = 0;
                for (int c = first + 24; c <= last; c++)
                    if (c - lag + 12 <= last && seen[c][16 * lane +: 16] == expected[c - lag + 12][16 * lane +: 16])
                        matched++;
                if (matched > best) begin
                    best = matched;
                    lag_best[lane] = lag;
                end
            end
        end
        lag_max = lag_best[0];
        lag_min = lag_best[0];
        for (int lane = 1; lane < 4; lane++) begin
            lag_max = lag_best[lane] > lag_max ? lag_best[lane] : lag_max;
            lag_min = lag_best[lane] < lag_min ? lag_best[lane] : lag_min;
        end
        $display("latency per phase: %0d %0d %0d %0d cycles", lag_best[0], lag_best[1], lag_best[2],
                 lag_best[3]);
        $display("FIGURE samples_per_cycle %0.2f", real'(samples) / real'(span));
        $display("FIGURE latency_cycles %0d", lag_max);
        $display("FIGURE latency_spread_cycles %0d", lag_max - lag_min);
    endtask

    task automatic finish_run();
        figures();
        $display("FIGURE cycles %0d", cycle);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d errors", errors);
        $finish;
    endtask

    // REGISTER PORT PAIR
    bit pair_done;
    int pair_errors;

    ftic_port_tb u_port_pair (
        .clk           (clk),
        .reg_clk       (reg_clk),
        .enable        ($test$plusargs("port_resets")),
        .period_ns     (period_ns),
        .reg_period_ns (REG_PERIOD_NS),
        .done          (pair_done),
        .errors        (pair_errors)
    );

    initial begin
        wait (stream_done && host_done && pair_done);
        errors += pair_errors;
        finish_run();
    end

endmodule

// Register port front end and register file alone, joined as at the top, for
// resets that reach the two sides of a crossing at different times. Zero-delay
// simulation clears every register of a reset at once, so a run here emulates
// the skew, and the pair stands apart from dut because the bench does not
// reach inside the design. A first trial asserts one side's reset with both clocks away from
// an edge and records which bits of the qualified crossing data (the held
// command, the read data) that reset moves. Later trials replay the assertion
// just after the other side's capturing edge and hand a random subset of those
// bits to the capturing side with their reset value just before that edge.
// Bits that no reset moves are never altered, so the trials then run as
// ordinary traffic.
module ftic_port_tb (
    input  logic clk,
    input  logic reg_clk,
    input  bit   enable,
    input  real  period_ns,
    input  real  reg_period_ns,
    output bit   done,
    output int   errors
);

    localparam logic [15:0] ACTIVE_WORD = 16'h300D;
    localparam logic [31:0] WRITTEN     = 32'h5AC3_E196;
    localparam logic [63:0] RESPONSE    = 64'hC3A5_5AF0_0F1E_2D3C;
    localparam logic [15:0] ID_ADDRESS  = 16'h0000;
    localparam logic [31:0] ID          = 32'h4654_4943;
    localparam int          SUBSETS     = 3;
    localparam int          TIMEOUT     = 400;    // reg_clk cycles
    localparam real         MARGIN_NS   = 0.2;

    // PAIR
    logic        clk_reset_n;                     // reset pins of the pair
    logic        reg_reset_n;
    logic        clk_rst_n;                       // after their synchronizers
    logic        reg_rst_n;
    logic        scan_en;
    logic        reg_req;
    logic        reg_we;
    logic [15:0] reg_addr;
    logic [31:0] reg_wdata;
    logic        reg_ack;
    logic [31:0] reg_rdata;
    logic        request;
    logic        hold_we;
    logic [15:0] hold_addr;
    logic [31:0] hold_wdata;
    logic        acknowledge;
    logic [31:0] read_data;
    logic [31:0] read_data_sent;
    logic [48:0] held;
    logic [48:0] held_seen;
    logic [48:0] held_early;                      // bits given their reset value ahead of the edge
    logic [48:0] held_reset;
    logic [31:0] read_early;
    logic [31:0] read_reset;

    logic        bypass_enable;
    logic [3:0]  phase_bypass;
    logic        lms_enable;
    logic [7:0]  lms_delay;
    logic [4:0]  lms_step;
    logic        index_write;
    logic [7:0]  index_wdata;
    logic        accepted_clear;
    logic        dropped_clear;
    logic        host_req;
    logic [2:0]  host_op;
    logic [1:0]  host_slot;
    logic        host_half;
    logic [1:0]  host_wmask;
    logic [7:0]  host_addr;
    logic [63:0] host_data;
    logic        host_rsp_valid;
    logic [2:0]  response_delay;

    ftic_reset_sync u_clk_reset (
        .clk        (clk),
        .rst_n      (clk_reset_n),
        .test_mode  (1'b0),
        .rst_sync_n (clk_rst_n)
    );

    ftic_reset_sync u_reg_reset (
        .clk        (reg_clk),
        .rst_n      (reg_reset_n),
        .test_mode  (1'b0),
        .rst_sync_n (reg_rst_n)
    );

    ftic_regport u_front (.*);

    assign held = {hold_we, hold_addr, hold_wdata};
    assign held_seen = (held & ~held_early) | (held_reset & held_early);
    assign read_data = (read_data_sent & ~read_early) | (read_reset & read_early);

    ftic_regfile u_back (
        .clk            (clk),
        .rst_n          (clk_rst_n),
        .scan_en        (scan_en),
        .request        (request),
        .hold_we        (held_seen[48]),
        .hold_addr      (held_seen[47:32]),
        .hold_wdata     (held_seen[31:0]),
        .acknowledge    (acknowledge),
        .read_data      (read_data_sent),
        .bypass_enable  (bypass_enable),
        .phase_bypass   (phase_bypass),
        .lms_enable     (lms_enable),
        .lms_delay      (lms_delay),
        .lms_step       (lms_step),
        .index_write    (index_write),
        .index_wdata    (index_wdata),
        .active_index   (8'd0),
        .seq_busy       (1'b0),
        .bist_active    (1'b0),
        .bist_done      (1'b0),
        .bist_fail      (1'b0),
        .fail_vector    (16'd0),
        .lms_accepted   (16'd0),
        .lms_dropped    (16'd0),
        .accepted_clear (accepted_clear),
        .dropped_clear  (dropped_clear),
        .host_req       (host_req),
        .host_op        (host_op),
        .host_slot      (host_slot),
        .host_half      (host_half),
        .host_wmask     (host_wmask),
        .host_addr      (host_addr),
        .host_data      (host_data),
        .host_grant     (host_req),
        .host_rsp_valid (host_rsp_valid),
        .rsp_data       (RESPONSE)
    );

    // BUS
    // Every command is granted at once, and a read answers three cycles later.
    always_ff @(posedge clk or negedge clk_rst_n) begin
        if (!clk_rst_n)
            response_delay <= '0;
        else
            response_delay <= {response_delay[1:0], host_req && (host_op == 3'd0 || host_op == 3'd2 || host_op == 3'd3)};
    end

    assign host_rsp_valid = response_delay[2];

    // EFFECTS
    // Bus commands and register changes of the clk side while a trial is open.
    bit          watching;
    int          commands;
    logic [79:0] command;
    int          changes;
    logic [18:0] registers;
    logic [18:0] registers_before;

    assign registers = {bypass_enable, phase_bypass, lms_enable, lms_delay, lms_step};

    always @(posedge clk) begin
        if (watching && host_req) begin
            commands++;
            command = {host_op, host_slot, host_half, host_wmask, host_addr, host_data};
        end
        if (watching && (registers != registers_before || index_write || accepted_clear || dropped_clear))
            changes++;
        registers_before = registers;
    end

    // EDGES
    realtime clk_edge;
    realtime reg_edge;

    always @(posedge clk)
        clk_edge = $realtime;

    always @(posedge reg_clk)
        reg_edge = $realtime;

    // HOST
    task automatic fail(input string message);
        errors++;
        $display("BENCH FAIL: %0.3f ns: port pair: %s", $realtime, message);
    endtask

    task automatic raise(input logic write, input logic [15:0] address, input logic [31:0] data);
        @(negedge reg_clk);
        reg_we = write;
        reg_addr = address;
        reg_wdata = data;
        reg_req = 1;
    endtask

    // Waits for reg_ack, lowers the request and waits for reg_ack to fall.
    task automatic complete(output bit acked, output logic [31:0] result);
        int waited;
        waited = 0;
        while (!reg_ack && waited < TIMEOUT) begin
            @(negedge reg_clk);
            waited++;
        end
        acked = reg_ack;
        result = reg_rdata;
        reg_req = 0;
        waited = 0;
        while (reg_ack && waited < TIMEOUT) begin
            @(negedge reg_clk);
            waited++;
        end
        if (reg_ack)
            fail("reg_ack stays high after the request falls");
        @(negedge reg_clk);
    endtask

    task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data,
                          input logic [31:0] expected);
        bit          acked;
        logic [31:0] result;
        raise(write, address, data);
        complete(acked, result);
        if (!acked)
            fail($sformatf("no reg_ack for the access to %h", address));
        else if (result !== expected)
            fail($sformatf("access to %h gave %h, expected %h", address, result, expected));
    endtask

    // A moment that is at least 0.7 ns from every clock edge.
    task automatic away_from_edges();
        @(negedge reg_clk);
        #1.0;
    endtask

    logic [31:0] state;

    function automatic logic [31:0] random_word();
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        return state;
    endfunction

    // HELD COMMAND UNDER REG_RST_N
    logic [48:0] held_moved;

    task automatic find_held_bits();
        logic [48:0] previous;
        access(1, ACTIVE_WORD, WRITTEN, 0);
        away_from_edges();
        previous = held;
        reg_reset_n = 0;
        #0.1;
        held_moved = held ^ previous;
        held_reset = held;
        repeat (3)
            @(negedge reg_clk);
        reg_reset_n = 1;
        repeat (4)
            @(negedge reg_clk);
    endtask

    // The write is performed as sent or not at all.
    task automatic held_trial(input int edge_number, input logic [48:0] early);
        realtime target;
        string   text;
        commands = 0;
        changes = 0;
        command = '0;
        watching = 1;
        raise(1, ACTIVE_WORD, WRITTEN);
        @(posedge request);
        target = clk_edge + edge_number * period_ns;
        #(target - MARGIN_NS - $realtime);
        held_early = early;
        #(2 * MARGIN_NS);
        reg_reset_n = 0;
        reg_req = 0;
        repeat (3)
            @(negedge reg_clk);
        reg_reset_n = 1;
        held_early = '0;
        repeat (40)
            @(posedge clk);
        watching = 0;
        if (changes != 0 || commands > 1
            || (commands == 1 && command !== {3'd4, 2'd3, 1'b0, 2'b10, 8'd0, WRITTEN, WRITTEN})) begin
            text = $sformatf("reg_rst_n at clk edge %0d of the request, %0d held bits early: ", edge_number,
                             $countones(early));
            text = {text, $sformatf("%0d bus commands (last op %0d slot %0d half %0d mask %b address %h data %h) ",
                                    commands, command[79:77], command[76:75], command[74], command[73:72],
                                    command[71:64], command[63:0])};
            fail({text, $sformatf("and %0d register changes for the write of %h to %h", changes, WRITTEN,
                                  ACTIVE_WORD)});
        end
        repeat (4)
            @(negedge reg_clk);
        access(0, ID_ADDRESS, 0, ID);
    endtask

    // READ DATA UNDER RST_N
    logic [31:0] read_moved;

    task automatic clk_reset(input int cycles);
        clk_reset_n = 0;
        #(cycles * period_ns);
        clk_reset_n = 1;
    endtask

    task automatic find_read_bits();
        logic [31:0] previous;
        access(0, ACTIVE_WORD, 0, RESPONSE[63:32]);
        away_from_edges();
        previous = read_data_sent;
        clk_reset_n = 0;
        #0.1;
        read_moved = read_data_sent ^ previous;
        read_reset = read_data_sent;
        #(2 * period_ns);
        clk_reset_n = 1;
        repeat (60)
            @(posedge clk);
    endtask

    // The read waits and is performed after the release, or is acknowledged with its own data.
    task automatic read_trial(input int edge_number, input logic [31:0] early);
        bit          acked;
        logic [31:0] result;
        realtime     target;
        raise(0, ACTIVE_WORD, 0);
        fork
            complete(acked, result);
            begin
                @(posedge acknowledge);
                target = reg_edge + edge_number * reg_period_ns;
                #(target - MARGIN_NS - $realtime);
                read_early = early;
                #(2 * MARGIN_NS);
                clk_reset(2);
                read_early = '0;
            end
        join
        if (!acked)
            fail($sformatf("no reg_ack for the read of %h after rst_n at reg_clk edge %0d of the acknowledge",
                           ACTIVE_WORD, edge_number));
        else if (result !== RESPONSE[63:32])
            fail({$sformatf("rst_n at reg_clk edge %0d of the acknowledge, %0d read bits early: ", edge_number,
                            $countones(early)),
                  $sformatf("reg_ack with %h for the read of %h, expected %h", result, ACTIVE_WORD, RESPONSE[63:32])});
        repeat (60)
            @(posedge clk);
    endtask

    // TRIALS
    initial begin
        done = 0;
        errors = 0;
        watching = 0;
        commands = 0;
        changes = 0;
        command = '0;
        registers_before = '0;
        clk_edge = 0;
        reg_edge = 0;
        state = 32'h2602_1a6b;
        scan_en = 0;
        reg_req = 0;
        reg_we = 0;
        reg_addr = 0;
        reg_wdata = 0;
        held_early = '0;
        held_reset = '0;
        read_early = '0;
        read_reset = '0;
        held_moved = '0;
        read_moved = '0;
        clk_reset_n = 1;
        reg_reset_n = 1;
        #1;
        clk_reset_n = 0;
        reg_reset_n = 0;
        if (!enable) begin
            done = 1;
        end else begin
            repeat (3)
                @(negedge reg_clk);
            clk_reset_n = 1;
            reg_reset_n = 1;
            repeat (60)
                @(posedge clk);

            find_held_bits();
            for (int edge_number = 1; edge_number <= 8; edge_number++)
                for (int subset = 0; subset < SUBSETS; subset++)
                    held_trial(edge_number, held_moved & {random_word(), random_word()});

            find_read_bits();
            for (int edge_number = 1; edge_number <= 4; edge_number++)
                for (int subset = 0; subset < SUBSETS; subset++)
                    read_trial(edge_number, read_moved & random_word());

            $display("port pair: reg_rst_n moves %0d held bits, rst_n moves %0d read data bits, %0d errors",
                     $countones(held_moved), $countones(read_moved), errors);
            done = 1;
        end
    end

endmodule

// Partition alone, for sequences at its own ports that the top never issues.
module ftic_phase_tb;

    localparam logic [1:0] SLOT       = 2'd1;
    localparam logic [1:0] OTHER_SLOT = 2'd2;
    localparam int         LIMIT_NS   = 20000;

    localparam logic [2:0] KBANK_READ  = 3'd0;
    localparam logic [2:0] KBANK_WRITE = 3'd1;
    localparam logic [2:0] ACTIVE_READ = 3'd3;
    localparam logic [2:0] SHADOW_LOAD = 3'd5;
    localparam logic [2:0] KBANK_ADD   = 3'd6;

    logic        clk;
    logic        rst_n;
    logic [13:0] adc_data;
    logic [9:0]  smp_e_out;
    logic [9:0]  wrap_w_out;
    logic [63:0] out_e_out;
    logic        upd_valid;
    logic [1:0]  upd_slot;
    logic [2:0]  upd_op;
    logic        upd_half;
    logic [1:0]  upd_wmask;
    logic [7:0]  upd_addr;
    logic [63:0] upd_data;
    logic        upd_w_out_valid;
    logic [1:0]  upd_w_out_slot;
    logic [2:0]  upd_w_out_op;
    logic        upd_w_out_half;
    logic [1:0]  upd_w_out_wmask;
    logic [7:0]  upd_w_out_addr;
    logic [63:0] upd_w_out_data;
    logic        rsp_valid;
    logic [63:0] rsp_data;
    logic        kernel_swap;
    logic [3:0]  mbist_fail;
    logic [3:0]  scan_out;

    ftic_phase dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .slot            (SLOT),
        .adc_data        (adc_data),
        .smp_w_in        (10'd0),
        .smp_e_out       (smp_e_out),
        .wrap_e_in       (10'd0),
        .wrap_w_out      (wrap_w_out),
        .out_w_in        (64'd0),
        .out_e_out       (out_e_out),
        .upd_e_in_valid  (upd_valid),
        .upd_e_in_slot   (upd_slot),
        .upd_e_in_op     (upd_op),
        .upd_e_in_half   (upd_half),
        .upd_e_in_wmask  (upd_wmask),
        .upd_e_in_addr   (upd_addr),
        .upd_e_in_data   (upd_data),
        .upd_w_out_valid (upd_w_out_valid),
        .upd_w_out_slot  (upd_w_out_slot),
        .upd_w_out_op    (upd_w_out_op),
        .upd_w_out_half  (upd_w_out_half),
        .upd_w_out_wmask (upd_w_out_wmask),
        .upd_w_out_addr  (upd_w_out_addr),
        .upd_w_out_data  (upd_w_out_data),
        .rsp_w_in_valid  (1'b0),
        .rsp_w_in_data   (64'd0),
        .rsp_e_out_valid (rsp_valid),
        .rsp_e_out_data  (rsp_data),
        .kernel_swap     (kernel_swap),
        .bypass          (1'b0),
        .mbist_hold      (1'b0),
        .mbist_en        (1'b0),
        .mbist_req       (1'b0),
        .mbist_we        (1'b0),
        .mbist_port_b    (1'b0),
        .mbist_addr      (8'd0),
        .mbist_data      (1'b0),
        .mbist_check     (1'b0),
        .mbist_clear     (1'b0),
        .mbist_fail      (mbist_fail),
        .test_mode       (1'b0),
        .scan_en         (1'b0),
        .scan_in         (4'd0),
        .scan_out        (scan_out)
    );

    string test_name;
    real   period_ns;
    int    errors;
    bit    clock_held;

    task automatic fail(input string message);
        errors++;
        $display("BENCH FAIL: %0.1f ns: %s", $realtime, message);
    endtask

    // CLOCK AND RESET
    initial begin
        if (!$value$plusargs("test=%s", test_name))
            test_name = "";
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 7.5;
        errors = 0;
        clock_held = 0;
        clk = 0;
        rst_n = 1;
        adc_data = 0;
        kernel_swap = 0;
        upd_valid = 0;
        upd_slot = 0;
        upd_op = 0;
        upd_half = 0;
        upd_wmask = 0;
        upd_addr = 0;
        upd_data = 0;
        #1;
        rst_n = 0;
    end

    initial begin
        #(period_ns / 2.0);
        forever begin
            clk = 1;
            #(period_ns / 2.0);
            wait (!clock_held);
            clk = 0;
            #(period_ns / 2.0);
        end
    end

    // WATCHDOG
    initial begin
        #(LIMIT_NS);
        fail("watchdog: the run did not finish in time");
        $finish;
    end

    // BUS
    // Fields are driven at the falling edge, so each command sits in the
    // partition's bus register for the cycle after the next rising edge.
    task automatic idle(input int cycles);
        repeat (cycles) begin
            @(negedge clk);
            upd_valid = 0;
            upd_slot = 0;
            upd_op = 0;
            upd_half = 0;
            upd_wmask = 0;
            upd_addr = 0;
            upd_data = 0;
            kernel_swap = 0;
        end
    endtask

    task automatic command(input logic [1:0] slot, input logic [2:0] op, input logic half,
                           input logic [7:0] address, input logic [63:0] data);
        @(negedge clk);
        upd_valid = 1;
        upd_slot = slot;
        upd_op = op;
        upd_half = half;
        upd_wmask = op == KBANK_WRITE ? 2'b11 : 2'b00;
        upd_addr = address;
        upd_data = data;
    endtask

    task automatic expect_response(input string what, input logic [63:0] value);
        int waited;
        waited = 0;
        while (!rsp_valid && waited < 20) begin
            @(posedge clk);
            #0.1;
            waited++;
        end
        if (!rsp_valid)
            fail($sformatf("no response to the %s", what));
        else if (rsp_data !== value)
            fail($sformatf("%s gave %h, expected %h", what, rsp_data, value));
    endtask

    // The clock stays high between two edges while rst_n is pulsed.
    task automatic pulse_reset();
        @(posedge clk);
        clock_held = 1;
        #(period_ns / 4.0);
        rst_n = 0;
        #(period_ns);
        rst_n = 1;
        #(period_ns / 4.0);
        clock_held = 0;
    endtask

    // TESTS
    localparam logic [63:0] OWN_WORD   = 64'h0000_1357_2468_0ace;
    localparam logic [63:0] OTHER_WORD = 64'h0000_7bdf_5a5a_3c3c;
    localparam logic [63:0] HIGH_WORD  = 64'h0000_0000_0f0f_7007;
    localparam logic [7:0]  SET        = 8'h21;

    // A write to another slot sits in the bus register in the cycle in which
    // this slot's KBANK_ADD of half 1 writes back, and must not reach half 0.
    task automatic add_meet();
        command(SLOT, KBANK_WRITE, 0, SET, OWN_WORD);
        idle(2);
        command(SLOT, KBANK_ADD, 1, 8'h40, 64'h0000_0000_0001_0001);
        idle(1);
        command(OTHER_SLOT, KBANK_WRITE, 0, SET, OTHER_WORD);
        idle(3);
        command(SLOT, KBANK_READ, 0, SET, 0);
        idle(1);
        expect_response("read of half 0", OWN_WORD);
    endtask

    // A reset pulse right after the edge on which a SHADOW_LOAD acted
    // cancels the load, so a swap after it takes the cleared shadow.
    task automatic load_reset();
        command(SLOT, KBANK_WRITE, 0, SET, OWN_WORD);
        command(SLOT, KBANK_WRITE, 1, SET, HIGH_WORD);
        command(SLOT, SHADOW_LOAD, 0, SET, 0);
        idle(4);
        command(SLOT, SHADOW_LOAD, 0, SET, 0);
        @(posedge clk);
        idle(1);
        pulse_reset();
        idle(4);
        @(negedge clk);
        kernel_swap = 1;
        idle(3);
        command(SLOT, ACTIVE_READ, 0, 0, 0);
        idle(1);
        expect_response("active read of half 0", 64'd0);
    endtask

    initial begin
        #2;
        repeat (4)
            @(posedge clk);
        @(negedge clk);
        rst_n = 1;
        idle(4);
        case (test_name)
            "add_meet": add_meet();
            "load_reset": load_reset();
            default: fail($sformatf("no partition test %s", test_name));
        endcase
        idle(4);
        $display("partition test %s: %0d errors", test_name, errors);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d errors", errors);
        $finish;
    end

endmodule
