// Fetch words inside the block, by quarter of the sequence number space
//
// A word is counted from the crossbar entry it takes to the cycle it leaves
// its fetch port, and a quarter is busy while any of its words is counted. The
// feeder hands out the first number of a quarter only when that quarter is
// idle, so a number is never reused while a word of its previous holder, at
// least 385 requests older, waits in a queue or an edge buffer. Fetches inside
// a tile need no count: a tile that cannot issue stops taking quads, and the
// feeder then stops within a few tens of requests.
module tau_top_sequence_guard (
    input  wire        clk,
    input  wire        reset,
    input  wire [7:0]  entry_valid,
    input  wire [15:0] entry_quarter,
    input  wire [7:0]  leave_valid,
    input  wire [15:0] leave_quarter,
    output reg  [3:0]  quarter_busy
);

    integer quarter;
    integer source;

    // Event registers
    reg [7:0]  entry_seen;
    reg [15:0] entry_seen_quarter;
    reg [7:0]  leave_seen;
    reg [15:0] leave_seen_quarter;

    always @(posedge clk) begin
        if (reset) begin
            entry_seen <= 8'd0;
            leave_seen <= 8'd0;
        end else begin
            entry_seen <= entry_valid;
            leave_seen <= leave_valid;
        end
    end

    always @(posedge clk) begin
        entry_seen_quarter <= entry_quarter;
        leave_seen_quarter <= leave_quarter;
    end

    // Words in and out per quarter
    reg [3:0] count_in [0:3];
    reg [3:0] count_out [0:3];
    reg [3:0] words_in [0:3];
    reg [3:0] words_out [0:3];

    always @(*) begin
        for (quarter = 0; quarter < 4; quarter = quarter + 1) begin
            count_in[quarter] = 4'd0;
            count_out[quarter] = 4'd0;
            for (source = 0; source < 8; source = source + 1) begin
                if (entry_seen[source] && entry_seen_quarter[2*source+:2] == quarter[1:0]) begin
                    count_in[quarter] = count_in[quarter] + 4'd1;
                end
                if (leave_seen[source] && leave_seen_quarter[2*source+:2] == quarter[1:0]) begin
                    count_out[quarter] = count_out[quarter] + 4'd1;
                end
            end
        end
    end

    always @(posedge clk) begin
        for (quarter = 0; quarter < 4; quarter = quarter + 1) begin
            if (reset) begin
                words_in[quarter] <= 4'd0;
                words_out[quarter] <= 4'd0;
            end else begin
                words_in[quarter] <= count_in[quarter];
                words_out[quarter] <= count_out[quarter];
            end
        end
    end

    // Words inside, at most the 104 queue entries and 24 edge buffer words
    reg [7:0] held [0:3];

    always @(posedge clk) begin
        for (quarter = 0; quarter < 4; quarter = quarter + 1) begin
            if (reset) begin
                held[quarter] <= 8'd0;
                quarter_busy[quarter] <= 1'b0;
            end else begin
                held[quarter] <= held[quarter] + {4'd0, words_in[quarter]} - {4'd0, words_out[quarter]};
                quarter_busy[quarter] <= held[quarter] != 8'd0 || words_in[quarter] != 4'd0;
            end
        end
    end

endmodule
