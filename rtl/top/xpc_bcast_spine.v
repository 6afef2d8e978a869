module xpc_bcast_spine (
    input  wire         clk,
    input  wire [127:0] result,
    output reg  [127:0] south,
    output reg  [127:0] spine_a,
    output reg  [127:0] spine_b
);

    reg [127:0] spine;

    // the three copies sit in the south strip, spine A and spine B
    always @(posedge clk) begin
        spine <= result;
        south <= spine;
        spine_a <= spine;
        spine_b <= spine;
    end

endmodule
