module xpc_bcast_spine (
    input  wire         clk,
    input  wire [127:0] result,
    output reg  [127:0] south_west,
    output reg  [127:0] south_east,
    output reg  [127:0] spine_a_west,
    output reg  [127:0] spine_a_east,
    output reg  [127:0] spine_b_west,
    output reg  [127:0] spine_b_east
);

    reg [127:0] spine_west;
    reg [127:0] spine_east;

    // The spine register and the copies are kept once for each tile column,
    // so that a result crosses the middle of the die once, in the channel of
    // the tile row that made it.
    always @(posedge clk) begin
        spine_west <= result;
        spine_east <= result;
        south_west <= spine_west;
        south_east <= spine_east;
        spine_a_west <= spine_west;
        spine_a_east <= spine_east;
        spine_b_west <= spine_west;
        spine_b_east <= spine_east;
    end

endmodule
