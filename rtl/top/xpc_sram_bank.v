module xpc_sram_bank (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        ce,
    input  wire        we,
    input  wire [10:0] address,
    input  wire [38:0] write_data,
    input  wire        write_candidate,
    input  wire [10:0] write_address,
    output wire [38:0] read_data,
    input  wire        bist_active,
    input  wire        bist_start,
    input  wire        bist_we,
    input  wire [10:0] bist_address,
    input  wire        bist_data,
    input  wire        bist_compare,
    input  wire        bist_expect,
    output wire        bist_failed
);

    wire [38:0] ram_out;
    wire        ram_ce;
    wire        ram_we;
    wire [10:0] ram_address;
    wire [38:0] ram_data;

    // BIST multiplexer, with the macro idle in test mode
    // A write candidate turns into an event write when the slot's valid bit,
    // read from this macro in the same cycle, is clear, and the bit is used
    // last. A candidate falls in neither a clear nor a BIST run, and it leaves
    // the port to a waiting host read when the slot is valid. The bit is taken
    // straight from the macro, because in test mode the port is idle anyway.
    wire slot_valid = ram_out[38];

    assign ram_ce = ~test_mode & (write_candidate ? ~slot_valid | ce : bist_active | ce);
    assign ram_we = write_candidate ? ~slot_valid : (bist_active ? bist_we : we);
    assign ram_address = write_candidate ? (slot_valid ? address : write_address) : (bist_active ? bist_address : address);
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

    // The fail bit stays beside the macro, and a new BIST run clears it. The
    // expected value is all zeros or all ones, so it picks one of two wide
    // reductions. The mismatch is registered here and the fail bit is the
    // held fails or the registered mismatch, which gives the same bit in
    // every cycle, because a start never meets a compare.
    wire any_one = |read_data;
    wire all_ones = &read_data;
    reg  mismatch;
    reg  failed_held;

    always @(posedge clk) begin
        if (!rst_n) begin
            mismatch <= 1'b0;
            failed_held <= 1'b0;
        end else begin
            mismatch <= bist_compare & (bist_expect ? ~all_ones : any_one);
            failed_held <= ~bist_start & (failed_held | mismatch);
        end
    end

    assign bist_failed = failed_held | mismatch;

endmodule
