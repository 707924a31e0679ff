`timescale 1ns/1ps

module four_state_tb;

    // the shortest power-on reset that the interface allows: rst_n low across 24
    // rising edges of clk and ring_rst_n across six of ring_clk, each pin rising
    // 0.1 ns after its last edge
    localparam int RESET_EDGES = 24;
    localparam int RING_RESET_EDGES = 6;

    localparam realtime CORE_DRIVE_NS = 0.2;
    localparam realtime RING_DRIVE_NS = 1.0;
    localparam realtime TRAFFIC_LIMIT_NS = 3000.0;

    // entry of carrier 0, bank 1: 12 points (size code 0), 16-QAM, no DMRS
    localparam logic [7:0] ENTRY_BASE = 8'h10;
    localparam logic [7:0] COMMIT_CARRIER0 = 8'h40;
    localparam int POINTS = 12;
    localparam int SYMBOLS = 3;
    localparam int SPACING_LIMIT = 400;
    localparam int WRITE_TRIES = 16;
    localparam int POINTER_READS = 8;

    localparam logic [7:0] WRITE = 8'h40;
    localparam logic [7:0] READ = 8'h80;
    localparam logic [7:0] RESPONSE = 8'hC0;

    logic         clk = 1'b1;
    logic         ring_clk = 1'b1;
    logic         rst_n = 1'b0;
    logic         ring_rst_n = 1'b0;
    logic         s_axis_tvalid = 1'b0;
    logic [47:0]  s_axis_tdata = '0;
    logic         s_axis_tuser = 1'b0;
    logic         s_axis_tlast = 1'b0;
    logic         m_axis_tvalid;
    logic [127:0] m_axis_tdata;
    logic [15:0]  m_axis_tkeep;
    logic [31:0]  m_axis_tuser;
    logic [5:0]   m_axis_tid;
    logic         m_axis_tlast;
    logic [7:0]   ring_in_data = '0;
    logic         ring_in_valid = 1'b0;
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

    // traffic state
    logic         table_done = 1'b0;
    logic         symbols_done = 1'b0;
    logic         traffic_done = 1'b0;
    logic [7:0]   response_bytes [3];
    int           response_position = 0;
    logic [23:0]  last_response;
    int           responses_seen = 0;
    int           writes_accepted = 0;
    int           writes_refused = 0;
    int           traffic_errors = 0;
    logic [7:0]   pointers = 'x;
    logic [7:0]   accepted_symbols = 'x;
    int           beats_seen = 0;
    int           last_beats_seen = 0;
    realtime      first_beat_time = -1.0;

    // scan_in is held unknown, since in func it must reach nothing but the scan flops'
    // unselected inputs, on which the flow's multicycle paths from the test ports rest.
    ucix dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .s_axis_tvalid  (s_axis_tvalid),
        .s_axis_tdata   (s_axis_tdata),
        .s_axis_tuser   (s_axis_tuser),
        .s_axis_tlast   (s_axis_tlast),
        .m_axis_tvalid  (m_axis_tvalid),
        .m_axis_tdata   (m_axis_tdata),
        .m_axis_tkeep   (m_axis_tkeep),
        .m_axis_tuser   (m_axis_tuser),
        .m_axis_tid     (m_axis_tid),
        .m_axis_tlast   (m_axis_tlast),
        .ring_in_data   (ring_in_data),
        .ring_in_valid  (ring_in_valid),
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
        repeat (RESET_EDGES) @(posedge clk);
        #0.1;
        rst_n = 1'b1;
    end

    initial begin
        repeat (RING_RESET_EDGES) @(posedge ring_clk);
        #0.1;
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

    // ring frames
    // A cycle task is entered on a rising edge and returns on the next one, which
    // samples what it drove.
    task automatic ring_cycle(input logic valid, input logic [7:0] data);
        #RING_DRIVE_NS;
        ring_in_valid = valid;
        ring_in_data = data;
        @(posedge ring_clk);
    endtask

    task automatic ring_frame(input logic [7:0] command, input logic [7:0] address, input logic [7:0] data,
                              output logic [23:0] answer);
        int responses_before;
        responses_before = responses_seen;
        ring_cycle(1'b1, command);
        ring_cycle(1'b1, address);
        ring_cycle(1'b1, data);
        ring_cycle(1'b0, 8'h00);
        for (int wait_cycles = 0; wait_cycles < 3 && responses_seen == responses_before; wait_cycles++) begin
            @(negedge ring_clk);
            #0.1;
        end
        answer = responses_seen == responses_before ? 24'bx : last_response;
        @(posedge ring_clk);
    endtask

    // The node refuses with 0x01 until it has read the bank pointers, and with 0x02
    // while the previous write crosses, so both are retried.
    task automatic ring_write(input logic [7:0] address, input logic [7:0] data);
        logic [23:0] answer;
        bit          done;
        done = 1'b0;
        for (int attempt = 0; attempt < WRITE_TRIES && !done; attempt++) begin
            ring_frame(WRITE, address, data, answer);
            if (answer === {RESPONSE, address, 8'h00}) begin
                writes_accepted++;
                done = 1'b1;
            end else if (answer === {RESPONSE, address, 8'h01} || answer === {RESPONSE, address, 8'h02}) begin
                writes_refused++;
            end else begin
                $display("%0.3f ns: write of %h to 0x%h answered %h", $realtime, data, address, answer);
                traffic_errors++;
                done = 1'b1;
            end
        end
        if (!done) begin
            $display("%0.3f ns: write to 0x%h refused %0d times", $realtime, address, WRITE_TRIES);
            traffic_errors++;
        end
    endtask

    task automatic ring_read(input logic [7:0] address, output logic [7:0] data);
        logic [23:0] answer;
        ring_frame(READ, address, 8'h00, answer);
        if (answer[23:8] !== {RESPONSE, address}) begin
            $display("%0.3f ns: read of 0x%h answered %h", $realtime, address, answer);
            traffic_errors++;
        end
        data = answer[7:0];
    endtask

    always @(negedge ring_clk) begin
        if (ring_running && ring_out_valid === 1'b1) begin
            if (response_position < 3) begin
                response_bytes[response_position] = ring_out_data;
            end
            response_position++;
            if (response_position == 3) begin
                last_response = {response_bytes[0], response_bytes[1], response_bytes[2]};
                responses_seen++;
            end
        end else begin
            response_position = 0;
        end
    end

    // G_ACK 8, G_CSI1 16 and G_CSI2 8 coded bits
    function automatic logic [7:0] entry_byte(input int offset);
        case (offset)
            1: return 8'd2;
            4: return 8'd8;
            7: return 8'd16;
            10: return 8'd8;
            default: return 8'd0;
        endcase
    endfunction

    // table set-up from the first ring cycle after the reset
    initial begin : ring_traffic
        wait (ring_running);
        for (int offset = 0; offset < 13; offset++) begin
            ring_write(ENTRY_BASE + 8'(offset), entry_byte(offset));
        end
        ring_write(COMMIT_CARRIER0, 8'h01);

        // pending0 or active0
        for (int attempt = 0; attempt < POINTER_READS && pointers[2] !== 1'b1 && pointers[0] !== 1'b1; attempt++) begin
            ring_read(8'h80, pointers);
        end
        $display("%0.3f ns: table written, pointers 0x%h", $realtime, pointers);
        table_done = 1'b1;

        // counts once the output is out
        wait (symbols_done);
        repeat (40) @(posedge ring_clk);
        ring_read(8'h83, accepted_symbols);
        ring_read(8'h80, pointers);
        traffic_done = 1'b1;
    end

    // symbols
    task automatic core_cycle(input logic valid, input logic header, input logic last, input logic [47:0] data);
        #CORE_DRIVE_NS;
        s_axis_tvalid = valid;
        s_axis_tuser = header;
        s_axis_tlast = last;
        s_axis_tdata = data;
        @(posedge clk);
    endtask

    function automatic logic [47:0] subcarrier(input int symbol, input int index);
        logic [15:0] in_phase;
        logic [15:0] quadrature;
        in_phase = ((index + symbol) % 3 == 0) ? -16'sd2600 : 16'sd2600;
        quadrature = (index % 2 == 0) ? 16'sd900 : -16'sd2600;
        return {16'h1400 + 16'(64 * index), quadrature, in_phase};
    endfunction

    initial begin : symbol_traffic
        wait (core_running && table_done);
        @(posedge clk);
        for (int symbol = 0; symbol < SYMBOLS; symbol++) begin
            core_cycle(1'b1, 1'b1, 1'b0, {26'd0, 4'(symbol), 1'b1, 1'b0, 16'd16});
            for (int index = 0; index < POINTS; index++) begin
                core_cycle(1'b1, 1'b0, index == POINTS - 1, subcarrier(symbol, index));
            end

            // A symbol that ends before the previous one has left is dropped for spacing.
            for (int wait_cycles = 0; wait_cycles < SPACING_LIMIT && last_beats_seen <= symbol; wait_cycles++) begin
                core_cycle(1'b0, 1'b0, 1'b0, 48'd0);
            end
        end
        symbols_done = 1'b1;
    end

    always @(negedge clk) begin
        if (core_running && m_axis_tvalid === 1'b1) begin
            if (beats_seen == 0) begin
                first_beat_time = $realtime;
            end
            beats_seen++;
            last_beats_seen += m_axis_tlast === 1'b1;
        end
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
        $display("reset pins fall at 0 ns, core reset ends at %0.3f ns, ring reset at %0.3f ns", core_reset_end, ring_reset_end);

        // The traffic is given a time limit, because a stuck handshake would hold it.
        while (!traffic_done && $realtime < TRAFFIC_LIMIT_NS) begin
            @(posedge clk);
        end
        if (!traffic_done) begin
            $display("%0.3f ns: traffic unfinished", $realtime);
            traffic_errors++;
        end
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
        $display("ring: %0d responses, %0d writes accepted, %0d refused and retried, pointers 0x%h, accepted symbols of carrier 0: %0d",
            responses_seen, writes_accepted, writes_refused, pointers, accepted_symbols);
        $display("m_axis: %0d beats of %0d expected, %0d with tlast, first at %0.3f ns",
            beats_seen, SYMBOLS * POINTS / 2, last_beats_seen, first_beat_time);
        $display("unknown bits at the end: m_axis_tdata %0d, m_axis_tuser %0d, m_axis_tid %0d, ring_out_data %0d",
            count_unknown(m_axis_tdata), count_unknown(m_axis_tuser), count_unknown(m_axis_tid), count_unknown(ring_out_data));
        $display("run ends at %0.3f ns", $realtime);

        // The check needs traffic, or it would pass on an idle block.
        if (beats_seen == 0) begin
            $display("no m_axis beat came out");
            failed++;
        end
        if (writes_accepted == 0) begin
            $display("no ring write was accepted");
            failed++;
        end
        failed += traffic_errors;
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
