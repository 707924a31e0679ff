`timescale 1ns/1ps

module four_state_tb;

    localparam realtime RESET_NS = 26.0;

    logic         clk = 1'b1;
    logic         ring_clk = 1'b1;
    logic         rst_n = 1'b0;
    logic         ring_rst_n = 1'b0;
    logic         m_axis_tvalid;
    logic [127:0] m_axis_tdata;
    logic [15:0]  m_axis_tkeep;
    logic [31:0]  m_axis_tuser;
    logic [5:0]   m_axis_tid;
    logic         m_axis_tlast;
    logic [7:0]   ring_out_data;
    logic         ring_out_valid;
    logic [7:0]   scan_out;

    string        names [5] = '{"m_axis_tvalid", "m_axis_tlast", "m_axis_tkeep", "ring_out_valid", "scan_out"};
    realtime      known_since [5];
    int           unknown_samples [5];
    logic         core_running = 1'b0;
    logic         ring_running = 1'b0;
    realtime      core_reset_end;
    realtime      ring_reset_end;
    int           cycles;

    // scan_in is held unknown, since in func it must reach nothing but the scan flops'
    // unselected inputs, on which the flow's multicycle paths from the test ports rest.
    ucix dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .s_axis_tvalid  (1'b0),
        .s_axis_tdata   (48'd0),
        .s_axis_tuser   (1'b0),
        .s_axis_tlast   (1'b0),
        .m_axis_tvalid  (m_axis_tvalid),
        .m_axis_tdata   (m_axis_tdata),
        .m_axis_tkeep   (m_axis_tkeep),
        .m_axis_tuser   (m_axis_tuser),
        .m_axis_tid     (m_axis_tid),
        .m_axis_tlast   (m_axis_tlast),
        .ring_in_data   (8'd0),
        .ring_in_valid  (1'b0),
        .ring_out_data  (ring_out_data),
        .ring_out_valid (ring_out_valid),
        .scan_en        (1'b0),
        .test_mode      (1'b0),
        .scan_in        (8'bx),
        .scan_out       (scan_out)
    );

    // clocks
    // Both start high, so every clock-gate latch holds its initial state until the
    // first falling edge of its clock.
    always begin
        #0.444 clk = 1'b0;
        #0.445 clk = 1'b1;
    end

    always begin
        #2.5 ring_clk = 1'b0;
        #2.5 ring_clk = 1'b1;
    end

    // clock-gate latches closed at 0
    `include "clock_gate_latches.svh"

    // resets
    // A domain leaves reset on the fourth rising edge of its clock after its pin rises.
    initial begin
        #RESET_NS;
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
    end

    initial begin
        @(posedge rst_n);
        repeat (4) @(posedge clk);
        core_reset_end = $realtime;
        core_running = 1'b1;
    end

    initial begin
        @(posedge ring_rst_n);
        repeat (4) @(posedge ring_clk);
        ring_reset_end = $realtime;
        ring_running = 1'b1;
    end

    // samples in the middle of each cycle
    function automatic logic [4:0] unknown_outputs();
        return {$isunknown(scan_out), $isunknown(ring_out_valid), $isunknown(m_axis_tkeep), $isunknown(m_axis_tlast), $isunknown(m_axis_tvalid)};
    endfunction

    task automatic sample(input logic [4:0] checked);
        logic [4:0] unknown;
        unknown = unknown_outputs();
        for (int output_index = 0; output_index < 5; output_index++) begin
            if (unknown[output_index]) begin
                known_since[output_index] = -1.0;
                if (checked[output_index]) begin
                    unknown_samples[output_index]++;
                    if (unknown_samples[output_index] <= 3) begin
                        $display("%0.3f ns: %s unknown after reset", $realtime, names[output_index]);
                    end
                end
            end else if (known_since[output_index] < 0.0) begin
                known_since[output_index] = $realtime;
            end
        end
    endtask

    always @(negedge clk) begin
        sample({core_running, 1'b0, {3{core_running}}});
    end

    always @(negedge ring_clk) begin
        sample({1'b0, ring_running, 3'b000});
    end

    // run and verdict
    initial begin
        int failed;
        for (int output_index = 0; output_index < 5; output_index++) begin
            known_since[output_index] = -1.0;
        end
        if (!$value$plusargs("cycles=%d", cycles)) begin
            cycles = 400;
        end
        wait (core_running && ring_running);
        $display("reset pins rise at %0.3f ns, core reset ends at %0.3f ns, ring reset at %0.3f ns", RESET_NS, core_reset_end, ring_reset_end);
        repeat (cycles) @(posedge clk);
        #0.2;
        failed = 0;
        for (int output_index = 0; output_index < 5; output_index++) begin
            if (known_since[output_index] < 0.0) begin
                $display("%-15s unknown at the end, %0d unknown samples after reset", names[output_index], unknown_samples[output_index]);
            end else begin
                $display("%-15s known from %0.3f ns, %0d unknown samples after reset", names[output_index], known_since[output_index], unknown_samples[output_index]);
            end
            failed += unknown_samples[output_index];
        end
        $display("unknown bits at the end: m_axis_tdata %0d, m_axis_tuser %0d, m_axis_tid %0d, ring_out_data %0d",
            count_unknown(m_axis_tdata), count_unknown(m_axis_tuser), count_unknown(m_axis_tid), count_unknown(ring_out_data));
        if (failed) begin
            $display("FOUR-STATE FAIL");
        end else begin
            $display("FOUR-STATE PASS");
        end
        $finish;
    end

    function automatic int count_unknown(input logic [127:0] value);
        int count = 0;
        for (int bit_index = 0; bit_index < 128; bit_index++) begin
            count += $isunknown(value[bit_index]);
        end
        return count;
    endfunction

endmodule
