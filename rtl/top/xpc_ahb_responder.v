module xpc_ahb_responder (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       hsel,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [1:0] htrans,
    // verilator lint_on UNUSEDSIGNAL
    input  wire       hready,
    input  wire       slave_data_phase,
    input  wire       slave_hreadyout,
    input  wire       slave_hresp,
    output wire       hreadyout,
    output wire       hresp
);

    // these two flops need no reset, because their next state depends only on
    // the inputs, so they can answer while the slave is held in reset
    reg  error_first;
    reg  error_second;

    wire in_reset = ~rst_n;
    wire cut = in_reset & slave_data_phase;
    wire first = error_first | cut;

    always @(posedge clk) begin
        error_first <= in_reset & hsel & htrans[1] & hready;
        error_second <= first;
    end

    // the slave's own second ERROR cycle passes through a reset
    assign hreadyout = ~first & (error_second | slave_hreadyout);
    assign hresp = first | error_second | slave_hresp;

endmodule
