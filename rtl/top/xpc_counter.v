module xpc_counter #(
    parameter WIDTH = 32,
    parameter CHUNK = 8
) (
    input  wire             clk,
    input  wire             clear,
    input  wire             enable,
    output reg  [WIDTH-1:0] count
);

    localparam CHUNKS = (WIDTH + CHUNK - 1) / CHUNK;

    // the carry into each chunk comes from a flag registered one count ahead,
    // so no path runs through more than one chunk
    wire [CHUNKS-1:0] carry;

    genvar index;
    generate
        for (index = 0; index < CHUNKS; index = index + 1) begin : chunks
            localparam LOW = index * CHUNK;
            localparam HIGH = (LOW + CHUNK > WIDTH) ? WIDTH - 1 : LOW + CHUNK - 1;

            always @(posedge clk) begin
                if (clear) begin
                    count[HIGH:LOW] <= {(HIGH - LOW + 1){1'b0}};
                end else if (enable && carry[index]) begin
                    count[HIGH:LOW] <= count[HIGH:LOW] + {{(HIGH - LOW){1'b0}}, 1'b1};
                end
            end

            if (index == 0) begin : first
                assign carry[0] = 1'b1;
            end else begin : upper
                reg below_full;

                always @(posedge clk) begin
                    if (clear) begin
                        below_full <= 1'b0;
                    end else if (enable) begin
                        below_full <= count[LOW-1:0] == {{(LOW - 1){1'b1}}, 1'b0};
                    end
                end

                assign carry[index] = below_full;
            end
        end
    endgenerate

endmodule
