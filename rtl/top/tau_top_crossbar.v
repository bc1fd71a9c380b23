// Fetch crossbar from the eight tile lanes to the eight L1 ports
//
// Every lane passes one band register and ends in a queue that offers one
// entry at a time, from a register, to the port of its block. Fetches of one
// row that reach the band registers in the same cycle with the same block and
// sequence number are coalesced there into one fetch word, written into the
// queue of one of those lanes, chosen in turn. Each port takes one offering
// lane round-robin while it holds a credit of its edge buffer at the pins.
module tau_top_crossbar #(
    parameter DEPTH_LOWER = 6,
    parameter DEPTH_UPPER = 8,
    parameter PORT_DEPTH = 3
) (
    input  wire         clk,
    input  wire         reset,
    input  wire [7:0]   queue_reset,
    input  wire         scan_en,
    input  wire [7:0]   lane_valid,
    input  wire [407:0] lane_data,
    output wire [7:0]   lane_credit,
    output wire [7:0]   entry_valid,
    output wire [15:0]  entry_quarter,
    output reg  [7:0]   port_push,
    output reg  [511:0] port_word,
    input  wire [7:0]   port_credit
);

    integer lane;
    integer other;
    integer port;
    integer quad;

    // Band registers
    reg [7:0]   band_valid;
    reg [407:0] band_data;

    always @(posedge clk) begin
        if (reset) begin
            band_valid <= 8'd0;
        end else begin
            band_valid <= lane_valid;
        end
    end

    always @(posedge clk) begin
        band_data <= lane_data;
    end

    // Coalescing at the band registers
    // Equal fetches of a row become one word, written into the queue of one
    // lane of the group, and the others never take an entry. Twins left apart
    // here would be offered at different times by their queues and leave as
    // separate words, which overloads the busiest port. The lane that keeps
    // the word rotates every cycle, because a fixed lane would carry all of
    // its row's shared fetches and fall behind its tile.
    reg [1:0]   lead_start;
    reg [7:0]   equal [0:7];
    reg [7:0]   merged;
    reg [511:0] band_word;

    always @(posedge clk) begin
        if (reset) begin
            lead_start <= 2'd0;
        end else begin
            lead_start <= lead_start + 2'd1;
        end
    end

    function [1:0] lead_rank;
        input [1:0] position;
        input [1:0] start;
        begin
            lead_rank = position - start;
        end
    endfunction

    always @(*) begin
        for (lane = 0; lane < 8; lane = lane + 1) begin
            for (other = 0; other < 8; other = other + 1) begin
                equal[lane][other] = lane / 4 == other / 4
                    && band_valid[lane] && band_valid[other]
                    && band_data[51*lane+:47] == band_data[51*other+:47];
            end
        end
        for (lane = 0; lane < 8; lane = lane + 1) begin
            merged[lane] = 1'b0;
            for (other = 4 * (lane / 4); other < 4 * (lane / 4) + 4; other = other + 1) begin
                if (lead_rank(other[1:0], lead_start) < lead_rank(lane[1:0], lead_start)) begin
                    merged[lane] = merged[lane] || equal[lane][other];
                end
            end
            band_word[64*lane+:64] = {20'd0, band_data[51*lane+3+:44]};
            for (quad = 0; quad < 4; quad = quad + 1) begin
                other = 4 * (lane / 4) + quad;
                if (equal[lane][other]) begin
                    band_word[64*lane+44+quad] = 1'b1;
                    band_word[64*lane+48+4*quad+:4] = band_data[51*other+47+:4];
                end
            end
        end
    end

    // Words that take a queue entry, with the top two bits of their sequence
    // number, for the sequence guard
    assign entry_valid = band_valid & ~merged;

    genvar index;
    generate
        for (index = 0; index < 8; index = index + 1) begin : entry_event
            assign entry_quarter[2*index+:2] = band_data[51*index+45+:2];
        end
    endgenerate

    // Lane queues, lanes 0 to 3 from the lower row and 4 to 7 from the upper
    wire [7:0]   port_open;
    wire [7:0]   port_open_next;
    wire [7:0]   offer_valid;
    wire [23:0]  offer_port;
    wire [511:0] offer_word;
    reg  [7:0]   taken;

    generate
        for (index = 0; index < 8; index = index + 1) begin : queue
            localparam DEPTH = index < 4 ? DEPTH_LOWER : DEPTH_UPPER;

            tau_top_fetch_queue #(
                .DEPTH (DEPTH)
            ) lane_queue (
                .clk            (clk),
                .reset          (queue_reset[index]),
                .scan_en        (scan_en),
                .in_fetch       (band_valid[index]),
                .in_merged      (merged[index]),
                .in_port        (band_data[51*index+2:51*index]),
                .in_word        (band_word[64*index+63:64*index]),
                .port_open_next (port_open_next),
                .offer_valid    (offer_valid[index]),
                .offer_port     (offer_port[3*index+2:3*index]),
                .offer_word     (offer_word[64*index+63:64*index]),
                .taken          (taken[index]),
                .credit         (lane_credit[index])
            );

        end
    endgenerate

    // Requests per port
    reg [7:0] request [0:7];

    always @(*) begin
        for (port = 0; port < 8; port = port + 1) begin
            for (lane = 0; lane < 8; lane = lane + 1) begin
                request[port][lane] = offer_valid[lane] && offer_port[3*lane+:3] == port[2:0]
                                   && port_open[port];
            end
        end
    end

    // Round-robin grant, starting after the last winner
    reg [2:0] last_winner [0:7];
    reg [7:0] grant [0:7];
    reg [7:0] upper_request;
    reg [7:0] upper_first;
    reg [7:0] lower_first;
    reg       upper_seen;
    reg       lower_seen;

    always @(*) begin
        for (port = 0; port < 8; port = port + 1) begin
            upper_seen = 1'b0;
            lower_seen = 1'b0;
            for (lane = 0; lane < 8; lane = lane + 1) begin
                upper_request[lane] = request[port][lane] && lane > last_winner[port];
                upper_first[lane] = upper_request[lane] && !upper_seen;
                lower_first[lane] = request[port][lane] && !lower_seen;
                upper_seen = upper_seen || upper_request[lane];
                lower_seen = lower_seen || request[port][lane];
            end
            grant[port] = upper_seen ? upper_first : lower_first;
        end
    end

    always @(posedge clk) begin
        for (port = 0; port < 8; port = port + 1) begin
            if (reset) begin
                last_winner[port] <= 3'd7;
            end else begin
                for (lane = 0; lane < 8; lane = lane + 1) begin
                    if (grant[port][lane]) begin
                        last_winner[port] <= lane[2:0];
                    end
                end
            end
        end
    end

    // Fetch words
    always @(*) begin
        for (lane = 0; lane < 8; lane = lane + 1) begin
            taken[lane] = 1'b0;
        end
        for (port = 0; port < 8; port = port + 1) begin
            port_push[port] = |request[port];
            port_word[64*port+:64] = 64'd0;
            for (lane = 0; lane < 8; lane = lane + 1) begin
                if (grant[port][lane]) begin
                    taken[lane] = 1'b1;
                    port_word[64*port+:64] = port_word[64*port+:64] | offer_word[64*lane+:64];
                end
            end
        end
    end

    // Credits of the edge buffers
    // A port is open while it holds a credit. The queues register the next
    // cycle's state along with the counters.
    localparam CREDIT_BITS = $clog2(PORT_DEPTH + 1);
    localparam [CREDIT_BITS-1:0] ALL_CREDITS = PORT_DEPTH;

    reg [CREDIT_BITS-1:0] port_credits [0:7];
    reg [CREDIT_BITS-1:0] next_credits [0:7];

    always @(*) begin
        for (port = 0; port < 8; port = port + 1) begin
            next_credits[port] = port_credits[port] - {{(CREDIT_BITS-1){1'b0}}, port_push[port]}
                               + {{(CREDIT_BITS-1){1'b0}}, port_credit[port]};
        end
    end

    always @(posedge clk) begin
        for (port = 0; port < 8; port = port + 1) begin
            if (reset) begin
                port_credits[port] <= ALL_CREDITS;
            end else begin
                port_credits[port] <= next_credits[port];
            end
        end
    end

    generate
        for (index = 0; index < 8; index = index + 1) begin : port_state
            assign port_open[index] = port_credits[index] != 0;
            assign port_open_next[index] = reset || next_credits[index] != 0;
        end
    endgenerate

endmodule
