module xpc_port_regs (
    input  wire          clk,
    input  wire          instr_valid,
    input  wire [6:0]    instr_step,
    input  wire [3199:0] instr_data,
    input  wire [63:0]   alarm,
    output reg           bundle_valid,
    output reg  [6:0]    bundle_step,
    output reg  [3199:0] bundle_data,
    output reg           bundle_cycle_start,
    output reg  [63:0]   xalarm
);

    // The port registers take no reset. The readers of the valid bit and of
    // the step-0 flag, the tiles and the counters, leave reset one cycle after
    // the synchronizer, so a bundle sampled while it still holds the reset is
    // ignored all the same. The alarms follow the tiles' alarm registers,
    // which are cleared while the tiles are held in reset.
    always @(posedge clk) begin
        bundle_valid <= instr_valid;
        bundle_step <= instr_step;
        bundle_data <= instr_data;
        bundle_cycle_start <= instr_valid & (instr_step == 7'd0);
        xalarm <= alarm;
    end

endmodule
