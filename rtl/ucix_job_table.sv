module ucix_job_table (
    input  logic        clk,
    input  logic        rst,
    input  logic        test_mode,
    input  logic        ring_rst_n,

    input  logic        lookup_valid,
    input  logic        lookup_carrier,
    input  logic        lookup_bank,
    output logic        lookup_hit,
    output logic [82:0] lookup_entry,

    input  logic [7:0]  drop_count0,
    input  logic [7:0]  drop_count1,
    input  logic [7:0]  accept_count0,
    input  logic [7:0]  accept_count1,

    input  logic        xfer_request,
    input  logic [7:0]  xfer_address,
    input  logic [7:0]  xfer_data,
    output logic        xfer_ack,

    input  logic        status_request,
    output logic        status_ack,
    output logic [35:0] status_word
);

    logic        ring_reset;
    logic        xfer_request_sync;
    logic        status_request_sync;
    logic        xfer_pending;
    logic        status_pending;
    logic        xfer_apply;
    logic        xfer_armed;

    logic [1:0]  active;
    logic [1:0]  requested;
    logic [1:0]  pending;
    logic [1:0]  swap;
    logic [1:0]  commit;

    logic        write_carrier;
    logic        write_bank;
    logic [3:0]  write_offset;
    logic        entry_write;
    logic [82:0] entry [4];

    logic        table_clk;
    logic        clock_enable;

    // taken from the pin, so the core sees a ring reset two ring cycles
    // before the ring node drops its request
    ucix_reset_sync u_ring_reset (
        .clk     (clk),
        .reset_n (ring_rst_n),
        .rst     (ring_reset)
    );

    // crossing synchronizers
    ucix_sync2 #(
        .WIDTH (1)
    ) u_xfer_request_sync (
        .clk      (clk),
        .data_in  (xfer_request),
        .data_out (xfer_request_sync)
    );

    ucix_sync2 #(
        .WIDTH (1)
    ) u_status_request_sync (
        .clk      (clk),
        .data_in  (status_request),
        .data_out (status_request_sync)
    );

    assign xfer_pending = xfer_request_sync != xfer_ack;
    assign status_pending = status_request_sync != status_ack;
    assign xfer_apply = xfer_pending & xfer_armed & !rst & !ring_reset;

    // clock gate
    assign clock_enable = lookup_valid | lookup_hit | xfer_pending | !xfer_armed | status_pending | ring_reset | rst;

    ucix_clock_gate u_gate (
        .clk         (clk),
        .enable      (clock_enable),
        .test_enable (test_mode),
        .gated_clk   (table_clk)
    );

    // bank pointers
    assign pending = requested ^ active;

    always_comb begin
        for (int carrier = 0; carrier < 2; carrier++) begin
            swap[carrier] = lookup_valid & (lookup_carrier == carrier[0]) & pending[carrier] & (lookup_bank == requested[carrier]);
            commit[carrier] = xfer_apply & (xfer_address == {7'b0100000, carrier[0]});
        end
    end

    always_ff @(posedge table_clk) begin
        if (rst) begin
            active <= 2'b00;
            requested <= 2'b00;
        end else begin
            for (int carrier = 0; carrier < 2; carrier++) begin
                if (swap[carrier]) begin
                    active[carrier] <= requested[carrier];
                end
                if (commit[carrier]) begin
                    requested[carrier] <= xfer_data[0];
                end
            end
        end
    end

    // lookup
    always_ff @(posedge table_clk) begin
        if (rst) begin
            lookup_hit <= 1'b0;
        end else begin
            lookup_hit <= lookup_valid & (swap[lookup_carrier] | (lookup_bank == active[lookup_carrier]));
        end
    end

    always_ff @(posedge table_clk) begin
        if (lookup_valid) begin
            lookup_entry <= entry[{lookup_carrier, lookup_bank}];
        end
    end

    // a write to an active bank or to a carrier with a commit pending is
    // dropped, which only happens after a core reset that the ring node has
    // not seen yet
    assign write_carrier = xfer_address[5];
    assign write_bank = xfer_address[4];
    assign write_offset = xfer_address[3:0];
    assign entry_write = xfer_apply & (xfer_address[7:6] == 2'b00) & !pending[write_carrier] & (write_bank != active[write_carrier]);

    always_ff @(posedge table_clk) begin
        for (int index = 0; index < 4; index++) begin
            if (entry_write && {write_carrier, write_bank} == index[1:0]) begin
                case (write_offset)
                    4'd0: entry[index][5:0] <= xfer_data[5:0];
                    4'd1: entry[index][8:6] <= xfer_data[2:0];
                    4'd2: entry[index][16:9] <= xfer_data;
                    4'd3: entry[index][22:17] <= xfer_data[5:0];
                    4'd4: entry[index][30:23] <= xfer_data;
                    4'd5: entry[index][38:31] <= xfer_data;
                    4'd6: entry[index][42:39] <= xfer_data[3:0];
                    4'd7: entry[index][50:43] <= xfer_data;
                    4'd8: entry[index][58:51] <= xfer_data;
                    4'd9: entry[index][62:59] <= xfer_data[3:0];
                    4'd10: entry[index][70:63] <= xfer_data;
                    4'd11: entry[index][78:71] <= xfer_data;
                    4'd12: entry[index][82:79] <= xfer_data[3:0];
                    default: ;
                endcase
            end
        end
    end

    // A ring reset of one or two ring cycles can end here before the ring node
    // drops its request, so after a ring reset the request is taken only once
    // the node has been seen to drop it.
    always_ff @(posedge table_clk) begin
        if (ring_reset) begin
            xfer_armed <= 1'b0;
        end else if (!xfer_request_sync) begin
            xfer_armed <= 1'b1;
        end
    end

    // the acknowledge holds through a core reset alone, so a write that is
    // crossing waits for the end of the reset
    always_ff @(posedge table_clk) begin
        if (ring_reset) begin
            xfer_ack <= 1'b0;
        end else if (xfer_apply) begin
            xfer_ack <= xfer_request_sync;
        end
    end

    // status snapshot
    always_ff @(posedge table_clk) begin
        if (rst) begin
            status_ack <= 1'b0;
        end else if (status_pending) begin
            status_ack <= status_request_sync;
        end
    end

    always_ff @(posedge table_clk) begin
        if (status_pending && !rst) begin
            status_word <= {pending, active, drop_count1, drop_count0, accept_count1, accept_count0};
        end
    end

endmodule
