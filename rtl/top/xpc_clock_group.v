module xpc_clock_group (
    input  wire func_clk,
    input  wire scan_clk,
    input  wire func_enable,
    input  wire shift_enable,
    output wire clk
);

    wire func_gated;
    wire scan_gated;

    xpc_clock_gate u_func_gate (
        .clk(func_clk),
        .enable(func_enable),
        .test_enable(1'b0),
        .gated_clk(func_gated)
    );

    xpc_clock_gate u_scan_gate (
        .clk(scan_clk),
        .enable(shift_enable),
        .test_enable(1'b0),
        .gated_clk(scan_gated)
    );

    // each gate latches its enable while its clock is low and the enables never
    // overlap, so the switch between the two clocks is free of glitches
    assign clk = func_gated | scan_gated;

endmodule
