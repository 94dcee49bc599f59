`timescale 1ns/1ps

// Top bench with its outputs and chosen internal state printed as they change.
module ftic_probe_tb;

    ftic_tb bench ();

    // PORTS
    logic [135:0] ports;
    logic [135:0] ports_printed;
    bit           ports_started;

    assign ports = {bench.out_data, bench.out_valid, bench.reg_ack, bench.reg_rdata, bench.scan_out,
                    bench.mbist_done, bench.mbist_fail};

    initial
        ports_started = 0;

    always @(negedge bench.clk or negedge bench.reg_clk)
        if ($realtime > 2.0 && (!ports_started || ports !== ports_printed)) begin
            $display("PORTS %0t %h", $time, ports);
            ports_printed = ports;
            ports_started = 1;
        end

    // STATE
    // Sampled at the falling clock edge, when every register has settled.
`define PROBE(NAME, VALUE) \
    logic [$bits(VALUE)-1:0] probe_``NAME; \
    bit probe_``NAME``_started = 0; \
    always @(negedge bench.clk) \
        if ($realtime > 2.0 && (!probe_``NAME``_started || probe_``NAME !== (VALUE))) begin \
            $display("PROBE %s %0t %h", `"NAME`", $time, VALUE); \
            probe_``NAME = VALUE; \
            probe_``NAME``_started = 1; \
        end

    `PROBE(history_a, {bench.dut.u_phase3.u_history.g_slice[1].u_sram.read_data_a,
                       bench.dut.u_phase3.u_history.g_slice[0].u_sram.read_data_a,
                       bench.dut.u_phase2.u_history.g_slice[1].u_sram.read_data_a,
                       bench.dut.u_phase2.u_history.g_slice[0].u_sram.read_data_a,
                       bench.dut.u_phase1.u_history.g_slice[1].u_sram.read_data_a,
                       bench.dut.u_phase1.u_history.g_slice[0].u_sram.read_data_a,
                       bench.dut.u_phase0.u_history.g_slice[1].u_sram.read_data_a,
                       bench.dut.u_phase0.u_history.g_slice[0].u_sram.read_data_a})
    `PROBE(history_b, {bench.dut.u_phase3.u_history.g_slice[1].u_sram.read_data_b,
                       bench.dut.u_phase3.u_history.g_slice[0].u_sram.read_data_b,
                       bench.dut.u_phase2.u_history.g_slice[1].u_sram.read_data_b,
                       bench.dut.u_phase2.u_history.g_slice[0].u_sram.read_data_b,
                       bench.dut.u_phase1.u_history.g_slice[1].u_sram.read_data_b,
                       bench.dut.u_phase1.u_history.g_slice[0].u_sram.read_data_b,
                       bench.dut.u_phase0.u_history.g_slice[1].u_sram.read_data_b,
                       bench.dut.u_phase0.u_history.g_slice[0].u_sram.read_data_b})
    `PROBE(load_pending, {bench.dut.u_phase3.u_kernel_bank.load_pending,
                          bench.dut.u_phase2.u_kernel_bank.load_pending,
                          bench.dut.u_phase1.u_kernel_bank.load_pending,
                          bench.dut.u_phase0.u_kernel_bank.load_pending})
    `PROBE(shadow, {bench.dut.u_phase3.u_kernel_regs.shadow, bench.dut.u_phase3.u_kernel_regs.shadow_index,
                    bench.dut.u_phase2.u_kernel_regs.shadow, bench.dut.u_phase2.u_kernel_regs.shadow_index,
                    bench.dut.u_phase1.u_kernel_regs.shadow, bench.dut.u_phase1.u_kernel_regs.shadow_index,
                    bench.dut.u_phase0.u_kernel_regs.shadow, bench.dut.u_phase0.u_kernel_regs.shadow_index})
    `PROBE(kernel_read, {bench.dut.u_phase3.u_kernel_bank.g_half[0].u_sram.read_data,
                         bench.dut.u_phase2.u_kernel_bank.g_half[0].u_sram.read_data,
                         bench.dut.u_phase1.u_kernel_bank.g_half[0].u_sram.read_data,
                         bench.dut.u_phase0.u_kernel_bank.g_half[0].u_sram.read_data})
    `PROBE(mbist_check, {bench.dut.u_mbist.mbist_check, bench.dut.u_phase3.u_bist_collar.check,
                         bench.dut.u_phase2.u_bist_collar.check, bench.dut.u_phase1.u_bist_collar.check,
                         bench.dut.u_phase0.u_bist_collar.check})
    `PROBE(collar_fail, {bench.dut.u_phase3.u_bist_collar.mbist_fail, bench.dut.u_phase2.u_bist_collar.mbist_fail,
                         bench.dut.u_phase1.u_bist_collar.mbist_fail, bench.dut.u_phase0.u_bist_collar.mbist_fail})
    `PROBE(word_age, bench.dut.u_lms.word_age)
    `PROBE(aged_second, bench.dut.u_lms.aged[1].age)
    `PROBE(second_place, bench.dut.u_lms.place_valid[1])

endmodule
