module xpc_port_regs (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          instr_valid,
    input  wire [6:0]    instr_step,
    input  wire [3199:0] instr_data,
    input  wire [63:0]   alarm,
    output reg           bundle_valid,
    output reg  [6:0]    bundle_step,
    output reg  [3199:0] bundle_data,
    output reg  [63:0]   xalarm
);

    always @(posedge clk) begin
        bundle_step <= instr_step;
        bundle_data <= instr_data;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            bundle_valid <= 1'b0;
            xalarm <= 64'd0;
        end else begin
            bundle_valid <= instr_valid;
            xalarm <= alarm;
        end
    end

endmodule
