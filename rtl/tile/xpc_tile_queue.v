module xpc_tile_queue (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [7:0]   event_valid,
    input  wire [167:0] event_data,
    output reg          ev_first,
    output reg  [5:0]   ev_beat,
    output reg  [3:0]   drop
);

    function [3:0] count_ones;
        input [7:0] bits;
        integer b;
        begin
            count_ones = 4'd0;
            for (b = 0; b < 8; b = b + 1) begin
                count_ones = count_ones + {3'd0, bits[b]};
            end
        end
    endfunction

    reg  [3:0]  head;
    reg  [4:0]  count;
    reg         busy;
    reg  [1:0]  beat;
    reg  [14:0] hold;

    wire [20:0] slot_data [0:15];
    wire [20:0] head_data = slot_data[head];
    wire [3:0]  tail = head + count[3:0];

    // the sender frees the head before the new events are placed
    wire       take = (!busy || beat == 2'd3) && count != 5'd0;
    wire [4:0] kept = count - {4'd0, take};
    wire [4:0] space = 5'd16 - kept;
    wire [3:0] total = count_ones(event_valid);
    wire [3:0] taken = {1'b0, total} < space ? total : space[3:0];

    // events are placed in lane order from the tail
    wire [7:0]  accept;
    wire [31:0] rank;

    genvar j;
    generate
        for (j = 0; j < 8; j = j + 1) begin : g_lane
            localparam [7:0] BELOW = (8'd1 << j) - 8'd1;

            assign rank[4 * j +: 4] = count_ones(event_valid & BELOW);
            assign accept[j] = event_valid[j] && {1'b0, rank[4 * j +: 4]} < space;
        end
    endgenerate

    // slot k always takes column k mod 8, because at most 8 events land in one cycle
    wire [20:0] column_data [0:7];
    wire [20:0] picked [0:63];

    genvar c;
    generate
        for (c = 0; c < 8; c = c + 1) begin : g_column
            localparam [2:0] COLUMN = c;

            for (j = 0; j < 8; j = j + 1) begin : g_pick
                wire [2:0] position = tail[2:0] + rank[4 * j +: 3];

                assign picked[8 * c + j] = {21{accept[j] && position == COLUMN}} & event_data[21 * j +: 21];
            end

            assign column_data[c] = picked[8 * c] | picked[8 * c + 1] | picked[8 * c + 2] | picked[8 * c + 3] | picked[8 * c + 4] | picked[8 * c + 5] | picked[8 * c + 6] | picked[8 * c + 7];
        end
    endgenerate

    // queue slots
    genvar k;
    generate
        for (k = 0; k < 16; k = k + 1) begin : g_slot
            localparam [3:0] SLOT = k;
            wire [3:0] offset = SLOT - tail;
            wire       load = offset < taken;
            wire       slot_clk;
            reg [20:0] slot;

            xpc_clock_gate u_gate (
                .clk(clk),
                .enable(load || !rst_n),
                .test_enable(scan_en),
                .gated_clk(slot_clk)
            );

            always @(posedge slot_clk) begin
                slot <= column_data[k % 8];
            end

            assign slot_data[k] = slot;
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            head <= 4'd0;
            count <= 5'd0;
            drop <= 4'd0;
        end else begin
            head <= head + {3'd0, take};
            count <= kept + {1'b0, taken};
            drop <= total - taken;
        end
    end

    // sender, four beats per event, low beat first
    always @(posedge clk) begin
        if (!rst_n) begin
            busy <= 1'b0;
            beat <= 2'd0;
            ev_first <= 1'b0;
            ev_beat <= 6'd0;
        end else if (take) begin
            busy <= 1'b1;
            beat <= 2'd0;
            ev_first <= 1'b1;
            ev_beat <= head_data[5:0];
        end else if (busy && beat != 2'd3) begin
            beat <= beat + 2'd1;
            ev_first <= 1'b0;
            ev_beat <= hold[5:0];
        end else begin
            busy <= 1'b0;
            ev_first <= 1'b0;
            ev_beat <= 6'd0;
        end
    end

    always @(posedge clk) begin
        if (take) begin
            hold <= head_data[20:6];
        end else begin
            hold <= {6'd0, hold[14:6]};
        end
    end

endmodule
