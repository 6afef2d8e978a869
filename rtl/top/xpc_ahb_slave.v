module xpc_ahb_slave (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        core_rst_n,
    input  wire        hsel,
    input  wire [16:0] haddr,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [1:0]  htrans,
    input  wire        hwrite,
    input  wire [2:0]  hsize,
    input  wire [31:0] hwdata,
    // verilator lint_on UNUSEDSIGNAL
    input  wire        hready,
    output reg         hreadyout,
    output reg         hresp,
    output reg  [31:0] hrdata,
    output wire        data_phase,
    output reg         request,
    output reg  [14:0] address,
    output reg         ts_region,
    output reg         log_region,
    output reg  [7:0]  register_select,
    output reg         write,
    output reg  [3:0]  write_data,
    input  wire        acknowledge_async,
    input  wire [31:0] read_data_async,
    input  wire        read_error_async
);

    localparam [31:0] ID = 32'h58504331;

    wire acknowledge;

    xpc_sync u_acknowledge_sync (
        .clk(clk),
        .async_in(acknowledge_async),
        .sync_out(acknowledge)
    );

    // address decode
    wire [14:0] word = haddr[16:2];
    wire [3:0]  offset = word[3:0];
    wire        is_id = word == 15'd0;
    wire        is_status = (offset >= 4'd1) & (offset <= 4'd4);
    wire        is_snapshot = (offset >= 4'd8) & (offset <= 4'd12);
    wire        is_register = (word[14:4] == 11'd0) & (is_status | is_snapshot);
    wire        is_log = word[14:9] == 6'b000010;
    wire        is_ts = word[14];
    wire [7:0]  offset_select = {offset == 4'd12, offset == 4'd11, offset == 4'd10, offset == 4'd9, offset == 4'd8, offset == 4'd4, offset == 4'd3, offset == 4'd1};
    wire        legal = (hsize == 3'b010) & (haddr[1:0] == 2'b00) & (is_id | is_register | is_log | is_ts);
    wire        accept = hreadyout & hsel & htrans[1] & hready;

    reg in_transfer;

    // the response registers double as the state (10 idle or done, 00 waiting
    // on the core, 01 and 11 the two cycles of an ERROR)
    always @(posedge clk) begin
        if (!rst_n) begin
            hreadyout <= 1'b1;
            hresp <= 1'b0;
            hrdata <= 32'd0;
            in_transfer <= 1'b0;
            request <= 1'b0;
        end else if (accept) begin
            in_transfer <= 1'b1;
            if (!legal || (!is_id && !core_rst_n)) begin
                hreadyout <= 1'b0;
                hresp <= 1'b1;
            end else if (is_id) begin
                hresp <= 1'b0;
                hrdata <= ID;
            end else begin
                hreadyout <= 1'b0;
                hresp <= 1'b0;
            end
        end else if (!hreadyout && hresp) begin
            hreadyout <= 1'b1;
        end else if (!hreadyout) begin
            if (!core_rst_n) begin
                hresp <= 1'b1;
                request <= 1'b0;
            end else if (!request && !acknowledge) begin
                request <= 1'b1;
            end else if (request && acknowledge) begin
                request <= 1'b0;
                if (!write) begin
                    hrdata <= read_data_async;
                end
                if (read_error_async) begin
                    hresp <= 1'b1;
                end else begin
                    hreadyout <= 1'b1;
                end
            end
        end else begin
            in_transfer <= 1'b0;
            hresp <= 1'b0;
        end
    end

    // held stable for the core side while the request is up, with the
    // region decoded here so that the core side captures registers alone
    always @(posedge clk) begin
        if (accept) begin
            address <= word;
            ts_region <= is_ts;
            log_region <= is_log;
            register_select <= offset_select;
            write <= hwrite;
        end
        if (!hreadyout && !hresp && !request && !acknowledge) begin
            write_data <= hwdata[3:0];
        end
    end

    assign data_phase = in_transfer & ~(hreadyout & hresp);

endmodule
