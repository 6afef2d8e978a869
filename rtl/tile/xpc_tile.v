module xpc_tile #(
    parameter ENTRIES = 128
) (
    input  wire         clk,
    input  wire         rst_n,
    // verilator lint_off UNUSEDSIGNAL
    input  wire         test_mode,
    input  wire [3:0]   scan_in,
    // verilator lint_on UNUSEDSIGNAL
    input  wire         scan_en,
    output wire [3:0]   scan_out,
    input  wire         in_valid,
    input  wire [6:0]   in_step,
    input  wire [399:0] in_data,
    input  wire [127:0] in_bcast,
    input  wire         in_rearm,
    output wire [15:0]  out_result,
    output wire [7:0]   out_xalarm,
    output wire         out_ev_first,
    output wire [5:0]   out_ev_beat,
    output wire [3:0]   out_drop
);

    // the chains are stitched in the layout database
    assign scan_out = 4'b0000;

    // I stage
    reg         i_valid;
    reg [6:0]   i_step;
    reg [399:0] i_data;
    reg [1:0]   cycle_count;
    reg [127:0] bcast_q;
    reg         rearm_q;

    always @(posedge clk) begin
        i_step <= in_step;
        i_data <= in_data;
        bcast_q <= in_bcast;
    end

    // a step-0 bundle is counted before it takes the cycle bits
    always @(posedge clk) begin
        if (!rst_n) begin
            i_valid <= 1'b0;
            cycle_count <= 2'd0;
            rearm_q <= 1'b0;
        end else begin
            i_valid <= in_valid;
            rearm_q <= in_rearm;
            if (in_valid && in_step == 7'd0) begin
                cycle_count <= cycle_count + 2'd1;
            end
        end
    end

    // R stage
    reg       r_valid;
    reg [6:0] r_step;
    reg [1:0] r_cycle;
    reg       r_same;
    reg       r_armed;

    wire [127:0] armed;
    wire [127:0] exists;
    wire         step_exists = exists[i_step];
    wire         same_step = r_valid && r_step == i_step;

    always @(posedge clk) begin
        if (!rst_n) begin
            r_valid <= 1'b0;
        end else begin
            r_valid <= i_valid;
        end
    end

    // the flag is read one edge early, so the set by in_rearm and the clear by the bundle ahead are applied here
    // a step without an entry reads as unknown and never armed
    always @(posedge clk) begin
        r_step <= i_step;
        r_cycle <= cycle_count;
        r_same <= same_step && step_exists;
        r_armed <= step_exists && (rearm_q || (!same_step && armed[i_step]));
    end

    // E stage
    reg [6:0] e_step;
    reg [1:0] e_cycle;

    always @(posedge clk) begin
        e_step <= r_step;
        e_cycle <= r_cycle;
    end

    // per-index write gates and rearm flags
    wire [ENTRIES-1:0] entry_clk;

    genvar n;
    generate
        for (n = 0; n < 128; n = n + 1) begin : g_index
            if (n < ENTRIES) begin : g_entry
                localparam [6:0] INDEX = n;
                wire write = r_valid && r_step == INDEX;
                reg  flag;

                xpc_clock_gate u_gate (
                    .clk(clk),
                    .enable(write || !rst_n),
                    .test_enable(scan_en),
                    .gated_clk(entry_clk[n])
                );

                // in_rearm in cycle t sets the flag at edge t+1 and wins over a clear at that edge,
                // so a bundle that reaches in_valid in cycle t or later finds its entry armed
                always @(posedge clk) begin
                    if (!rst_n) begin
                        flag <= 1'b0;
                    end else if (rearm_q) begin
                        flag <= 1'b1;
                    end else if (write) begin
                        flag <= 1'b0;
                    end
                end

                assign armed[n] = flag;
                assign exists[n] = 1'b1;
            end else begin : g_missing
                assign armed[n] = 1'b0;
                assign exists[n] = 1'b0;
            end
        end
    endgenerate

    // lanes
    wire [63:0]  bcast_value;
    wire [63:0]  bcast_unknown;
    wire [7:0]   event_onset;
    wire [7:0]   event_own;
    wire [47:0]  event_source;
    wire [167:0] event_data;

    genvar k;
    generate
        for (k = 0; k < 64; k = k + 1) begin : g_bcast
            assign bcast_value[k] = bcast_q[2 * k];
            assign bcast_unknown[k] = bcast_q[2 * k + 1];
        end
    endgenerate

    genvar j;
    generate
        for (j = 0; j < 8; j = j + 1) begin : g_lane
            localparam [2:0] LANE = j;

            xpc_tile_lane #(
                .ENTRIES(ENTRIES)
            ) u_lane (
                .clk(clk),
                .rst_n(rst_n),
                .entry_clk(entry_clk),
                .i_word(i_data[50 * j +: 50]),
                .bcast_value(bcast_value),
                .bcast_unknown(bcast_unknown),
                .i_step(i_step),
                .r_valid(r_valid),
                .r_same(r_same),
                .r_armed(r_armed),
                .result(out_result[2 * j +: 2]),
                .alarm(out_xalarm[j]),
                .event_onset(event_onset[j]),
                .event_own(event_own[j]),
                .event_source(event_source[6 * j +: 6])
            );

            // the alarm register doubles as the event's check bit
            assign event_data[21 * j +: 21] = {event_own[j], e_cycle, out_xalarm[j], event_onset[j], event_source[6 * j +: 6], e_step, LANE};
        end
    endgenerate

    // event queue and sender
    xpc_tile_queue u_queue (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .event_valid(event_onset | out_xalarm),
        .event_data(event_data),
        .ev_first(out_ev_first),
        .ev_beat(out_ev_beat),
        .drop(out_drop)
    );

endmodule
