module xpc_sram_bank (
    input  wire        clk,
    input  wire        test_mode,
    input  wire        ce,
    input  wire        we,
    input  wire [10:0] address,
    input  wire [38:0] write_data,
    output wire [38:0] read_data,
    input  wire        bist_active,
    input  wire        bist_ce,
    input  wire        bist_we,
    input  wire [10:0] bist_address,
    input  wire        bist_data,
    input  wire        bist_compare,
    input  wire        bist_expect,
    output wire        bist_mismatch
);

    wire [38:0] ram_out;
    wire        ram_ce;
    wire        ram_we;
    wire [10:0] ram_address;
    wire [38:0] ram_data;

    // BIST multiplexer, with the macro idle in test mode
    assign ram_ce = ~test_mode & (bist_active ? bist_ce : ce);
    assign ram_we = bist_active ? bist_we : we;
    assign ram_address = bist_active ? bist_address : address;
    assign ram_data = bist_active ? {39{bist_data}} : write_data;

    fakeram7_2048x39 u_ram (
        .rd_out(ram_out),
        .addr_in(ram_address),
        .we_in(ram_we),
        .wd_in(ram_data),
        .clk(clk),
        .ce_in(ram_ce)
    );

    // scan capture must never see an unknown from the macro
    assign read_data = test_mode ? 39'd0 : ram_out;
    assign bist_mismatch = bist_compare & (read_data != {39{bist_expect}});

endmodule
