module xpc_counters (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         event_rst_n,
    input  wire         bundle_valid,
    input  wire         bundle_cycle_start,
    input  wire [3:0]   taken,
    input  wire [31:0]  tile_dropped,
    input  wire [15:0]  bank_dropped,
    input  wire [2:0]   overflow,
    input  wire         snapshot,
    output wire [31:0]  emulated_cycle,
    output reg  [31:0]  snap_cycles,
    output wire [31:0]  snap_evals,
    output reg  [31:0]  snap_taken,
    output reg  [31:0]  snap_dropped,
    output reg  [31:0]  snap_overflow
);

    reg  [25:0] snap_bundles;
    reg         bundle_tick;
    reg  [31:0] tile_dropped_early;
    reg  [19:0] tile_dropped_pairs;
    reg  [11:0] tile_dropped_columns;
    reg  [11:0] tile_dropped_columns_late;
    reg  [6:0]  tile_dropped_sum;
    reg  [11:0] bank_dropped_banks;
    reg  [7:0]  bank_dropped_pairs;
    reg  [4:0]  bank_dropped_sum;
    reg  [4:0]  bank_dropped_late;
    reg  [2:0]  taken_sum;
    reg  [8:0]  taken_late;
    reg  [5:0]  overflow_late;
    reg  [2:0]  taken_last;
    reg  [7:0]  dropped_last;
    reg  [2:0]  overflow_last;
    reg  [31:0] taken_count;
    reg  [31:0] dropped_count;
    reg  [31:0] overflow_count;
    reg         taken_carry;
    reg         dropped_carry;
    reg         overflow_carry;
    reg         snapshot_late;
    reg  [4:0]  snapshot_events;
    wire [31:0] core_cycles;
    wire [25:0] bundles;

    integer index;

    // emulated cycle, for the host; the intakes keep counts of their own
    xpc_counter #(
        .WIDTH(32),
        .CHUNK(8)
    ) u_emulated_cycle (
        .clk(clk),
        .clear(~rst_n),
        .enable(bundle_cycle_start),
        .count(emulated_cycle)
    );

    // event counts
    // Drops, takes and overflows reach their counters through six registers,
    // the first beside their source, because the tiles, banks and log queue
    // stand far apart. The tile drops are summed by pairs of rows, then by
    // column, on the way, and the overflows, which leave the log queue two
    // cycles late, pass two registers less. The snapshot of these counts is
    // taken five cycles after the others, so it holds the same counts.
    always @(posedge clk) begin
        tile_dropped_early <= tile_dropped;
        for (index = 0; index < 4; index = index + 1) begin
            tile_dropped_pairs[5 * index +: 5] <= {1'b0, tile_dropped_early[8 * index +: 4]} + {1'b0, tile_dropped_early[8 * index + 4 +: 4]};
        end
        for (index = 0; index < 2; index = index + 1) begin
            tile_dropped_columns[6 * index +: 6] <= {1'b0, tile_dropped_pairs[10 * index +: 5]} + {1'b0, tile_dropped_pairs[10 * index + 5 +: 5]};
        end
        tile_dropped_columns_late <= tile_dropped_columns;
        tile_dropped_sum <= {1'b0, tile_dropped_columns_late[5:0]} + {1'b0, tile_dropped_columns_late[11:6]};
        for (index = 0; index < 4; index = index + 1) begin
            bank_dropped_banks[3 * index +: 3] <= {2'b00, bank_dropped[4 * index]} + {2'b00, bank_dropped[4 * index + 1]}
                + {2'b00, bank_dropped[4 * index + 2]} + {2'b00, bank_dropped[4 * index + 3]};
        end
        for (index = 0; index < 2; index = index + 1) begin
            bank_dropped_pairs[4 * index +: 4] <= {1'b0, bank_dropped_banks[6 * index +: 3]} + {1'b0, bank_dropped_banks[6 * index + 3 +: 3]};
        end
        bank_dropped_sum <= {1'b0, bank_dropped_pairs[3:0]} + {1'b0, bank_dropped_pairs[7:4]};
        bank_dropped_late <= bank_dropped_sum;
        taken_sum <= {2'b00, taken[0]} + {2'b00, taken[1]} + {2'b00, taken[2]} + {2'b00, taken[3]};
        taken_late <= {taken_late[5:0], taken_sum};
        overflow_late <= {overflow_late[2:0], overflow};
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            bundle_tick <= 1'b0;
            snapshot_late <= 1'b0;
        end else begin
            bundle_tick <= bundle_valid;
            snapshot_late <= snapshot;
        end
    end

    always @(posedge clk) begin
        if (!event_rst_n) begin
            taken_last <= 3'd0;
            dropped_last <= 8'd0;
            overflow_last <= 3'd0;
            snapshot_events <= 5'b00000;
        end else begin
            taken_last <= taken_late[8:6];
            dropped_last <= {1'b0, tile_dropped_sum} + {3'b000, bank_dropped_late};
            overflow_last <= overflow_late[5:3];
            snapshot_events <= {snapshot_events[3:0], snapshot_late};
        end
    end

    // Every increment is registered before it is counted, and the snapshot
    // is taken one cycle late, so it holds exactly the counts up to the end
    // of the cycle before the command. The core-cycle counter needs no
    // registered tick, because its reset copy already releases it one cycle
    // after the synchronizer.
    xpc_counter #(
        .WIDTH(32),
        .CHUNK(8)
    ) u_core_cycles (
        .clk(clk),
        .clear(~rst_n),
        .enable(1'b1),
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

    // The low byte takes the increment, and its carry reaches the upper
    // bits one cycle later. A count is its upper bits plus the waiting carry,
    // followed by its low byte.
    always @(posedge clk) begin
        if (!event_rst_n) begin
            taken_count <= 32'd0;
            dropped_count <= 32'd0;
            overflow_count <= 32'd0;
            taken_carry <= 1'b0;
            dropped_carry <= 1'b0;
            overflow_carry <= 1'b0;
        end else begin
            {taken_carry, taken_count[7:0]} <= {1'b0, taken_count[7:0]} + {6'd0, taken_last};
            {dropped_carry, dropped_count[7:0]} <= {1'b0, dropped_count[7:0]} + {1'b0, dropped_last};
            {overflow_carry, overflow_count[7:0]} <= {1'b0, overflow_count[7:0]} + {6'd0, overflow_last};
            taken_count[31:8] <= taken_count[31:8] + {23'd0, taken_carry};
            dropped_count[31:8] <= dropped_count[31:8] + {23'd0, dropped_carry};
            overflow_count[31:8] <= overflow_count[31:8] + {23'd0, overflow_carry};
        end
    end

    wire [31:0] taken_total = {taken_count[31:8] + {23'd0, taken_carry}, taken_count[7:0]};
    wire [31:0] dropped_total = {dropped_count[31:8] + {23'd0, dropped_carry}, dropped_count[7:0]};
    wire [31:0] overflow_total = {overflow_count[31:8] + {23'd0, overflow_carry}, overflow_count[7:0]};

    always @(posedge clk) begin
        if (!rst_n) begin
            snap_cycles <= 32'd0;
            snap_bundles <= 26'd0;
        end else if (snapshot_late) begin
            snap_cycles <= core_cycles;
            snap_bundles <= bundles;
        end
    end

    always @(posedge clk) begin
        if (!event_rst_n) begin
            snap_taken <= 32'd0;
            snap_dropped <= 32'd0;
            snap_overflow <= 32'd0;
        end else if (snapshot_events[4]) begin
            snap_taken <= taken_total;
            snap_dropped <= dropped_total;
            snap_overflow <= overflow_total;
        end
    end

endmodule
