module xpc_counters (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         bundle_valid,
    input  wire [6:0]   bundle_step,
    input  wire [3:0]   taken,
    input  wire [31:0]  tile_dropped,
    input  wire [11:0]  bank_dropped,
    input  wire [2:0]   overflow,
    input  wire         snapshot,
    output wire [31:0]  emulated_cycle,
    output wire [127:0] recent_cycles,
    output reg  [31:0]  snap_cycles,
    output wire [31:0]  snap_evals,
    output reg  [31:0]  snap_taken,
    output reg  [31:0]  snap_dropped,
    output reg  [31:0]  snap_overflow
);

    reg  [95:0] cycle_history;
    reg  [25:0] snap_bundles;
    reg         core_tick;
    reg         bundle_tick;
    reg  [2:0]  taken_last;
    reg  [6:0]  tile_dropped_last;
    reg  [4:0]  bank_dropped_last;
    reg  [2:0]  overflow_last;
    reg  [31:0] taken_count;
    reg  [31:0] dropped_count;
    reg  [31:0] overflow_count;
    reg         snapshot_late;
    reg  [6:0]  tile_dropped_now;
    reg  [4:0]  bank_dropped_now;
    reg  [2:0]  taken_now;
    wire [31:0] core_cycles;
    wire [25:0] bundles;
    wire        new_cycle = bundle_valid & (bundle_step == 7'd0);

    integer index;

    // emulated cycle, and the three before it for the cycle rebuild
    xpc_counter #(
        .WIDTH(32),
        .CHUNK(8)
    ) u_emulated_cycle (
        .clk(clk),
        .clear(~rst_n),
        .enable(new_cycle),
        .count(emulated_cycle)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            cycle_history <= {32'hFFFFFFFD, 32'hFFFFFFFE, 32'hFFFFFFFF};
        end else if (new_cycle) begin
            cycle_history <= {cycle_history[63:0], emulated_cycle};
        end
    end

    assign recent_cycles = {cycle_history, emulated_cycle};

    // per-cycle sums
    always @(*) begin
        tile_dropped_now = 7'd0;
        bank_dropped_now = 5'd0;
        taken_now = 3'd0;
        for (index = 0; index < 8; index = index + 1) begin
            tile_dropped_now = tile_dropped_now + {3'b000, tile_dropped[4 * index +: 4]};
        end
        for (index = 0; index < 4; index = index + 1) begin
            bank_dropped_now = bank_dropped_now + {2'b00, bank_dropped[3 * index +: 3]};
            taken_now = taken_now + {2'b00, taken[index]};
        end
    end

    // every increment is registered once and the snapshot is taken one cycle
    // late, so it holds exactly the counts up to the end of the cycle before
    // the command
    always @(posedge clk) begin
        if (!rst_n) begin
            core_tick <= 1'b0;
            bundle_tick <= 1'b0;
            taken_last <= 3'd0;
            tile_dropped_last <= 7'd0;
            bank_dropped_last <= 5'd0;
            overflow_last <= 3'd0;
            snapshot_late <= 1'b0;
        end else begin
            core_tick <= 1'b1;
            bundle_tick <= bundle_valid;
            taken_last <= taken_now;
            tile_dropped_last <= tile_dropped_now;
            bank_dropped_last <= bank_dropped_now;
            overflow_last <= overflow;
            snapshot_late <= snapshot;
        end
    end

    xpc_counter #(
        .WIDTH(32),
        .CHUNK(8)
    ) u_core_cycles (
        .clk(clk),
        .clear(~rst_n),
        .enable(core_tick),
        .count(core_cycles)
    );

    // 64 evaluations per bundle
    xpc_counter #(
        .WIDTH(26),
        .CHUNK(8)
    ) u_bundles (
        .clk(clk),
        .clear(~rst_n),
        .enable(bundle_tick),
        .count(bundles)
    );

    assign snap_evals = {snap_bundles, 6'd0};

    always @(posedge clk) begin
        if (!rst_n) begin
            taken_count <= 32'd0;
            dropped_count <= 32'd0;
            overflow_count <= 32'd0;
        end else begin
            taken_count <= taken_count + {29'd0, taken_last};
            dropped_count <= dropped_count + {25'd0, tile_dropped_last} + {27'd0, bank_dropped_last};
            overflow_count <= overflow_count + {29'd0, overflow_last};
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            snap_cycles <= 32'd0;
            snap_bundles <= 26'd0;
            snap_taken <= 32'd0;
            snap_dropped <= 32'd0;
            snap_overflow <= 32'd0;
        end else if (snapshot_late) begin
            snap_cycles <= core_cycles;
            snap_bundles <= bundles;
            snap_taken <= taken_count;
            snap_dropped <= dropped_count;
            snap_overflow <= overflow_count;
        end
    end

endmodule
