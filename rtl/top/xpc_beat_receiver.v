module xpc_beat_receiver (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        first,
    input  wire [5:0]  beat,
    output wire        complete,
    output wire [20:0] event_word
);

    reg [1:0]  count;
    reg [17:0] low_beats;

    always @(posedge clk) begin
        if (!rst_n) begin
            count <= 2'd0;
        end else if (count != 2'd0) begin
            count <= count + 2'd1;
        end else if (first) begin
            count <= 2'd1;
        end
    end

    always @(posedge clk) begin
        if (count == 2'd0 && first) begin
            low_beats[5:0] <= beat;
        end
        if (count == 2'd1) begin
            low_beats[11:6] <= beat;
        end
        if (count == 2'd2) begin
            low_beats[17:12] <= beat;
        end
    end

    // the last beat goes straight to the holding register, and its top three bits are 0
    assign complete = count == 2'd3;
    assign event_word = {beat[2:0], low_beats};

endmodule
