module xpc_reset_sync (
    input  wire clk,
    input  wire test_mode,
    input  wire rst_pin_n,
    output wire rst_n,
    output wire synced_n
);

    xpc_sync u_sync (
        .clk(clk),
        .async_in(rst_pin_n),
        .sync_out(synced_n)
    );

    // the tester drives the reset pin directly in test mode
    assign rst_n = test_mode ? rst_pin_n : synced_n;

endmodule
