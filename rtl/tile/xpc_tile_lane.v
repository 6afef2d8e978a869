module xpc_tile_lane #(
    parameter ENTRIES = 128
) (
    input  wire               clk,
    input  wire               rst_n,
    input  wire [ENTRIES-1:0] entry_clk,
    input  wire [49:0]        i_word,
    input  wire [63:0]        bcast_value,
    input  wire [63:0]        bcast_unknown,
    input  wire [6:0]         i_step,
    input  wire               r_valid,
    input  wire               r_same,
    input  wire               r_armed,
    output reg  [1:0]         result,
    output reg                alarm,
    output reg                event_onset,
    output reg                event_own,
    output reg  [5:0]         event_source
);

    wire [1:0]   write_data;
    wire [127:0] file_value;
    wire [127:0] file_unknown;

    // register file, written through the per-index clock gates
    genvar n;
    generate
        for (n = 0; n < 128; n = n + 1) begin : g_index
            if (n < ENTRIES) begin : g_entry
                reg [1:0] entry;

                always @(posedge entry_clk[n]) begin
                    entry <= write_data;
                end

                assign file_value[n] = entry[0];
                assign file_unknown[n] = entry[1];
            end else begin : g_missing
                // codes from ENTRIES to 127 read as unknown
                assign file_value[n] = 1'b0;
                assign file_unknown[n] = 1'b1;
            end
        end
    endgenerate

    // operand reads
    wire [3:0]  operand_value;
    wire [3:0]  operand_unknown;
    wire [3:0]  operand_bcast;
    wire [23:0] operand_lane;

    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : g_operand
            wire [7:0] code = i_word[16 + 8 * i +: 8];

            assign operand_value[i] = code[7] ? ~code[6] & bcast_value[code[5:0]] : file_value[code[6:0]];
            assign operand_unknown[i] = code[7] ? code[6] | bcast_unknown[code[5:0]] : file_unknown[code[6:0]];
            assign operand_bcast[i] = code[7] & ~code[6];
            assign operand_lane[6 * i +: 6] = code[5:0];
        end
    endgenerate

    // R stage
    reg [15:0] r_table;
    reg        r_xsource;
    reg        r_check;
    reg [3:0]  r_value;
    reg [3:0]  r_unknown;
    reg [3:0]  r_bcast;
    reg [23:0] r_lane;
    reg        r_old_unknown;

    always @(posedge clk) begin
        r_table <= i_word[15:0];
        r_xsource <= i_word[48];
        r_check <= i_word[49];
        r_value <= operand_value;
        r_unknown <= operand_unknown;
        r_bcast <= operand_bcast;
        r_lane <= operand_lane;
        r_old_unknown <= file_unknown[i_step];
    end

    // evaluation
    wire       eval_unknown;
    wire       eval_value;
    wire [1:0] source_operand;

    xpc_tile_eval u_eval (
        .truth_table(r_table),
        .value(r_value),
        .unknown(r_unknown),
        .result_unknown(eval_unknown),
        .result_value(eval_value),
        .source_operand(source_operand)
    );

    wire result_unknown = r_xsource | eval_unknown;
    wire result_value = ~r_xsource & eval_value;

    // entries load known 0 while the gates are held open in reset
    assign write_data = {2{rst_n}} & {result_unknown, result_value};

    // source of the lowest relevant operand
    wire       source_bcast = ~r_xsource & r_bcast[source_operand];
    wire [5:0] source = source_bcast ? r_lane[6 * source_operand +: 6] : 6'd0;

    // the entry read in R misses a write of the same step by the bundle ahead, whose result is then in the result register
    wire old_unknown = r_same ? result[1] : r_old_unknown;
    wire hit = r_valid & result_unknown;
    wire onset = hit & (r_armed | ~old_unknown);
    wire check = hit & r_check;

    // E stage
    always @(posedge clk) begin
        if (!rst_n) begin
            result <= 2'b00;
        end else if (r_valid) begin
            result <= {result_unknown, result_value};
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            alarm <= 1'b0;
            event_onset <= 1'b0;
        end else begin
            alarm <= check;
            event_onset <= onset;
        end
    end

    always @(posedge clk) begin
        event_own <= ~source_bcast;
        event_source <= source;
    end

endmodule
