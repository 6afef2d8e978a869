module xpc_ts_clear (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        released,
    input  wire        clear_command,
    input  wire        bist_start,
    input  wire        bist_end_next,
    input  wire        bist_busy_next,
    output reg  [3:0]  bank_phase,
    output reg  [3:0]  bank_clear_active,
    output wire [3:0]  bank_clear_write,
    output reg  [10:0] clear_address,
    output wire        clear_busy,
    output wire        clear_staying,
    output wire        clear_open,
    output reg         rearm
);

    reg phase;
    reg clear_active;
    reg pending;
    reg last;
    reg rearm_early;
    reg bist_end;
    reg bist_busy;

    // The end and busy flags of BIST are copied here from their next values,
    // since the BIST controller stands far away.
    always @(posedge clk) begin
        bist_end <= bist_end_next;
        bist_busy <= bist_busy_next;
    end

    // a clear always begins in a phase-0 cycle, after the frame in progress
    wire accept = (clear_command & ~clear_active & ~bist_busy) | bist_end;
    wire start = phase & ~bist_start & (pending | accept);

    // This block leaves reset one cycle after the synchronizer, so its reset
    // state is the one a cycle into the clear that follows every reset, and
    // the intakes make the clear's first write, to address 0, in the cycle in
    // which they are held. Each bank gets copies of the phase and clear flags,
    // loaded exactly as the originals.
    always @(posedge clk) begin
        if (!rst_n) begin
            phase <= 1'b1;
            bank_phase <= 4'b1111;
        end else begin
            phase <= ~phase;
            bank_phase <= {4{~phase}};
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            clear_active <= 1'b1;
            bank_clear_active <= 4'b1111;
            pending <= 1'b0;
            last <= 1'b0;
        end else begin
            last <= clear_active & ~bist_start & (clear_address == 11'd2046);
            if (bist_start || start) begin
                pending <= 1'b0;
            end else if (accept) begin
                pending <= 1'b1;
            end
            if (bist_start) begin
                clear_active <= 1'b0;
                bank_clear_active <= 4'b0000;
            end else if (start) begin
                clear_active <= 1'b1;
                bank_clear_active <= 4'b1111;
            end else if (last) begin
                clear_active <= 1'b0;
                bank_clear_active <= 4'b0000;
            end
        end
    end

    // a full clear wraps back to 0, so only a clear stopped by BIST needs the reload
    always @(posedge clk) begin
        if (!rst_n) begin
            clear_address <= 11'd1;
        end else if (bist_start) begin
            clear_address <= 11'd0;
        end else if (clear_active) begin
            clear_address <= clear_address + 11'd1;
        end
    end

    // the rearm reaches the tiles in the second cycle after the last write
    always @(posedge clk) begin
        if (!rst_n) begin
            rearm_early <= 1'b0;
            rearm <= 1'b0;
        end else begin
            rearm_early <= last & ~bist_start;
            rearm <= rearm_early;
        end
    end

    assign clear_busy = clear_active | pending;

    // The banks stay idle while the synchronizer holds the reset, which is
    // one cycle less than this block is held.
    assign bank_clear_write = bank_clear_active & {4{released}};

    // Without a reset or a BIST start, the busy flag of the next cycle is set
    // when the clear stays busy or when a clear command arrives while it is
    // open to one.
    assign clear_staying = (clear_active & ~last) | pending | bist_end;
    assign clear_open = ~clear_active & ~bist_busy;

endmodule
