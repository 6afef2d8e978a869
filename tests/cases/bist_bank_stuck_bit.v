module fakeram7_2048x39 (
    output wire [38:0] rd_out,
    input       [10:0] addr_in,
    input              we_in,
    input       [38:0] wd_in,
    input              clk,
    input              ce_in
);

    reg [38:0] mem [0:2047];
    reg [38:0] read_word;
    integer i;

    // an unknown address or write enable spoils the whole array, as in the kit's model
    always @(posedge clk) begin
        if (ce_in) begin
            if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
                for (i = 0; i < 2048; i = i + 1) mem[i] <= 39'bx;
            end else if (we_in) begin
                mem[addr_in] <= wd_in;
            end
            read_word <= mem[addr_in];
        end else begin
            read_word <= 39'bx;
        end
    end

    // read data bit 17 stuck at 0
    assign rd_out = {read_word[38:18], 1'b0, read_word[16:0]};

endmodule
