// Request feeder
//
// The feeder registers each request at the pins, reads its descriptor and
// sends quad q of the request to the tiles of column q, the lower tile for an
// even sequence number and the upper tile for an odd one, as two beats on the
// tile's inbound lane. A request is taken only when every tile of its row has
// inbound credits for it, every record FIFO has a free slot and its sequence
// number is free, and req_ready is computed one cycle ahead from those counts.
//
// Pipeline, counted in clock edges from the cycle in which a request is taken:
//   edge 1  request register R1
//   edge 2  descriptor read address taken by the macro, R2
//   edge 3  beat 0 in the dispatch register, descriptor register
//   edge 4  beat 1 in the dispatch register, beat 0 in the lower tile
//   edge 5  beat 1 in the lower tile's input register
//   edge 6  beat 1 in the upper tile's input register, after the feedthrough
// With 14 edges in the tile, the fetch lane's transport register, three in the
// crossbar and the edge buffer's head register, the first fetch word is on the
// pins 24 cycles after the request for a lower tile and 26 for an upper one.
module tau_top_feeder #(
    parameter CREDITS_PER_QUAD = 2
) (
    input  wire          clk,
    input  wire          reset,
    input  wire          scan_en,
    input  wire          req_valid,
    output reg           req_ready,
    input  wire [1023:0] req_coord,
    input  wire [6:0]    req_texture,
    input  wire [12:0]   req_lod_bias,
    output reg  [3:0]    lower_quad_valid,
    output reg  [719:0]  lower_quad_data,
    output reg  [3:0]    upper_quad_valid,
    output reg  [719:0]  upper_quad_data,
    input  wire [3:0]    lower_quad_credit,
    input  wire [3:0]    upper_quad_credit,
    input  wire [3:0]    slot_release,
    input  wire [3:0]    quarter_busy,
    output wire          table_read_enable,
    output wire [6:0]    table_read_address,
    input  wire [127:0]  table_read_data,
    input  wire          commit,
    input  wire [6:0]    commit_texture,
    input  wire [127:0]  commit_data,
    input  wire          ahb_read_pending,
    input  wire [6:0]    ahb_read_texture,
    input  wire          ahb_read_force,
    output wire          ahb_read_grant
);

    integer column;
    integer row;

    wire accept = req_valid && req_ready;

    // Sequence number
    reg [8:0] next_sequence;

    always @(posedge clk) begin
        if (reset) begin
            next_sequence <= 9'd0;
        end else if (accept) begin
            next_sequence <= next_sequence + 9'd1;
        end
    end

    // Request register R1
    reg          r1_valid;
    reg [8:0]    r1_sequence;
    reg [6:0]    r1_texture;
    reg [12:0]   r1_bias;
    reg [1023:0] r1_coord;

    always @(posedge clk) begin
        if (reset) begin
            r1_valid <= 1'b0;
        end else begin
            r1_valid <= accept;
        end
    end

    always @(posedge clk) begin
        r1_sequence <= next_sequence;
        r1_texture <= req_texture;
        r1_bias <= req_lod_bias;
        r1_coord <= req_coord;
    end

    // Held descriptor reuse
    // Any commit drops the held descriptor, whatever texture it writes.
    reg       last_usable;
    reg [6:0] last_texture;

    wire r1_reuse = last_usable && r1_texture == last_texture;
    wire r1_read = r1_valid && !r1_reuse;

    always @(posedge clk) begin
        if (reset) begin
            last_usable <= 1'b0;
        end else if (commit) begin
            last_usable <= 1'b0;
        end else if (r1_valid) begin
            last_usable <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (r1_valid) begin
            last_texture <= r1_texture;
        end
    end

    // Table read port
    // The AHB side gets every cycle in which R1 does not read.
    assign ahb_read_grant = ahb_read_pending && !r1_read;
    assign table_read_enable = r1_read || ahb_read_grant;
    assign table_read_address = r1_read ? r1_texture : ahb_read_texture;

    // Request register R2
    // A read that meets a commit of the same texture would see the row while
    // it is written, so it takes the committed words instead. That is the
    // value the read returns one cycle later.
    reg          r2_valid;
    reg          r2_reuse;
    reg          r2_bypass;
    reg [8:0]    r2_sequence;
    reg [12:0]   r2_bias;
    reg [1023:0] r2_coord;

    always @(posedge clk) begin
        if (reset) begin
            r2_valid <= 1'b0;
        end else begin
            r2_valid <= r1_valid;
        end
    end

    always @(posedge clk) begin
        r2_reuse <= r1_reuse;
        r2_bypass <= r1_read && commit && commit_texture == r1_texture;
        r2_sequence <= r1_sequence;
        r2_bias <= r1_bias;
        r2_coord <= r1_coord;
    end

    // Descriptor fields
    // Packed as {wrap_v, wrap_u, max_level, block16, height_m1, width_m1,
    // base_blk}, so bits 73:37 are the upper part of beat 1.
    function [73:0] descriptor_fields;
        input [127:0] words;
        begin
            descriptor_fields = {words[79:78], words[63:62], words[83:80], words[84],
                                 words[77:64], words[61:48], words[39:3]};
        end
    endfunction

    reg  [73:0] descriptor;
    wire [73:0] r2_descriptor = r2_bypass ? descriptor_fields(commit_data)
                              : r2_reuse ? descriptor
                              : descriptor_fields(table_read_data);
    wire        descriptor_clk;

    tau_clock_gate descriptor_gate (
        .clk         (clk),
        .enable      (r2_valid || reset),
        .test_enable (scan_en),
        .gated_clk   (descriptor_clk)
    );

    always @(posedge descriptor_clk) begin
        descriptor <= r2_descriptor;
    end

    // Second half of the quads, waiting one cycle for beat 1
    reg         hold_valid;
    reg         hold_row;
    reg [12:0]  hold_bias;
    reg [511:0] hold_coord;

    always @(posedge clk) begin
        if (reset) begin
            hold_valid <= 1'b0;
        end else begin
            hold_valid <= r2_valid;
        end
    end

    always @(posedge clk) begin
        hold_row <= r2_sequence[0];
        hold_bias <= r2_bias;
        for (column = 0; column < 4; column = column + 1) begin
            hold_coord[128*column+:128] <= r2_coord[256*column+128+:128];
        end
    end

    // Dispatch registers
    // Consecutive requests alternate rows, so in any cycle a lane carries
    // either beat 0 from R2 or beat 1 from the hold register, never both.
    reg [179:0] beat_zero [0:3];
    reg [179:0] beat_one [0:3];

    always @(*) begin
        for (column = 0; column < 4; column = column + 1) begin
            beat_zero[column] = {1'b1, 1'b0, 4'd0, r2_sequence, r2_descriptor[36:0],
                                 r2_coord[256*column+:128]};
            beat_one[column] = {1'b0, 1'b0, hold_bias, descriptor[73:37],
                                hold_coord[128*column+:128]};
        end
    end

    wire lower_beat_zero = r2_valid && !r2_sequence[0];
    wire upper_beat_zero = r2_valid && r2_sequence[0];
    wire lower_beat_one = hold_valid && !hold_row;
    wire upper_beat_one = hold_valid && hold_row;

    always @(posedge clk) begin
        if (reset) begin
            lower_quad_valid <= 4'd0;
            upper_quad_valid <= 4'd0;
        end else begin
            lower_quad_valid <= {4{lower_beat_zero || lower_beat_one}};
            upper_quad_valid <= {4{upper_beat_zero || upper_beat_one}};
        end
    end

    always @(posedge clk) begin
        for (column = 0; column < 4; column = column + 1) begin
            lower_quad_data[180*column+:180] <= lower_beat_zero ? beat_zero[column] : beat_one[column];
            upper_quad_data[180*column+:180] <= upper_beat_zero ? beat_zero[column] : beat_one[column];
        end
    end

    // Inbound credits, index row * 4 + column
    // Counters start at 0 after reset and are loaded by the tiles' first run
    // of credit pulses. A tile is loaded at the first cycle without a pulse
    // after its run, and requests wait until all eight are loaded.
    wire [7:0] credit_pulse = {upper_quad_credit, lower_quad_credit};
    reg  [4:0] credits [0:7];
    reg  [7:0] pulse_seen;
    reg  [7:0] loaded;
    reg  [1:0] row_has_credit;

    always @(*) begin
        for (row = 0; row < 2; row = row + 1) begin
            row_has_credit[row] = 1'b1;
            for (column = 0; column < 4; column = column + 1) begin
                if (credits[4*row+column] + credit_pulse[4*row+column] < CREDITS_PER_QUAD) begin
                    row_has_credit[row] = 1'b0;
                end
            end
        end
    end

    always @(posedge clk) begin
        for (column = 0; column < 8; column = column + 1) begin
            if (reset) begin
                credits[column] <= 5'd0;
            end else if (accept && next_sequence[0] == (column >= 4)) begin
                credits[column] <= credits[column] + credit_pulse[column] - CREDITS_PER_QUAD;
            end else begin
                credits[column] <= credits[column] + credit_pulse[column];
            end
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            pulse_seen <= 8'd0;
            loaded <= 8'd0;
        end else begin
            pulse_seen <= pulse_seen | credit_pulse;
            loaded <= loaded | (pulse_seen & ~credit_pulse);
        end
    end

    // Record FIFO slots
    reg [7:0] free_slots [0:3];
    reg       slot_to_keep;
    reg       slot_to_take;

    always @(*) begin
        slot_to_keep = 1'b1;
        slot_to_take = 1'b1;
        for (column = 0; column < 4; column = column + 1) begin
            if (free_slots[column] + slot_release[column] < 8'd1) begin
                slot_to_keep = 1'b0;
            end
            if (free_slots[column] + slot_release[column] < 8'd2) begin
                slot_to_take = 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        for (column = 0; column < 4; column = column + 1) begin
            if (reset) begin
                free_slots[column] <= 8'd128;
            end else begin
                free_slots[column] <= free_slots[column] + slot_release[column] - accept;
            end
        end
    end

    // Sequence numbers
    // The first number of a quarter waits until no fetch word of that quarter
    // is left inside the block.
    wire [1:0] quarter_after = next_sequence[8:7] + 2'd1;
    wire       number_if_taken = !(next_sequence[6:0] == 7'd127 && quarter_busy[quarter_after]);
    wire       number_if_idle = !(next_sequence[6:0] == 7'd0 && quarter_busy[next_sequence[8:7]]);

    // Ready for the next cycle
    // Both outcomes of this cycle's handshake are prepared from registers, so
    // req_valid only selects between them.
    wire ready_if_taken = row_has_credit[!next_sequence[0]] && slot_to_take && number_if_taken;
    wire ready_if_idle = row_has_credit[next_sequence[0]] && slot_to_keep && number_if_idle;

    always @(posedge clk) begin
        if (reset) begin
            req_ready <= 1'b0;
        end else begin
            req_ready <= (&loaded) && !ahb_read_force
                      && (accept ? ready_if_taken : ready_if_idle);
        end
    end

endmodule
