module xpc_tile_eval (
    input  wire [15:0] truth_table,
    input  wire [3:0]  value,
    input  wire [3:0]  unknown,
    output wire        result_unknown,
    output wire        result_value,
    output wire [1:0]  source_operand
);

    wire [15:0] compatible;
    wire [47:0] differs;
    wire [2:0]  relevant;

    // rows that agree with every known operand
    genvar row;
    generate
        for (row = 0; row < 16; row = row + 1) begin : g_row
            localparam [3:0] ROW = row;
            assign compatible[row] = &(unknown | (value ~^ ROW));
        end
    endgenerate

    wire [15:0] ones = compatible & truth_table;
    wire [15:0] zeros = compatible & ~truth_table;

    assign result_unknown = (|ones) & (|zeros);
    assign result_value = ~(|zeros);

    // compatible row pairs that differ in one operand and in the table bit
    genvar operand;
    generate
        for (operand = 0; operand < 3; operand = operand + 1) begin : g_operand
            for (row = 0; row < 16; row = row + 1) begin : g_pair
                localparam [3:0] ROW = row;
                localparam [3:0] PAIR = row ^ (1 << operand);
                if (ROW[operand] == 1'b0) begin : g_low
                    assign differs[16 * operand + row] = compatible[ROW] & compatible[PAIR] & (truth_table[ROW] ^ truth_table[PAIR]);
                end else begin : g_high
                    assign differs[16 * operand + row] = 1'b0;
                end
            end
            assign relevant[operand] = |differs[16 * operand +: 16];
        end
    endgenerate

    // an unknown result has a relevant operand, so op3 is the source when op0 to op2 are not
    assign source_operand = relevant[0] ? 2'd0 : relevant[1] ? 2'd1 : relevant[2] ? 2'd2 : 2'd3;

endmodule
