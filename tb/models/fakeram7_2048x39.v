module fakeram7_2048x39 (
    output reg [38:0] rd_out,
    input      [10:0] addr_in,
    input             we_in,
    input      [38:0] wd_in,
    input             clk,
    input             ce_in
);

    reg [38:0] mem [0:2047];
    integer i;

    // an unknown address or write enable spoils the whole array, as in the kit's model
    always @(posedge clk) begin
        if (ce_in) begin
            if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
                for (i = 0; i < 2048; i = i + 1) mem[i] <= 39'bx;
            end else if (we_in) begin
                mem[addr_in] <= wd_in;
            end
            rd_out <= mem[addr_in];
        end else begin
            rd_out <= 39'bx;
        end
    end

endmodule
