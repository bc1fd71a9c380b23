// AHB-Lite slave for the descriptor table, on hclk
//
// Words 0 to 2 of a descriptor are staged here with a valid bit per byte, and
// a word-3 write commits all four words into a one-deep buffer that crosses to
// the core by a four-phase handshake. Table reads use the same handshake. The
// decode and the next ahb_hreadyout are taken from the address phase, so
// register reads, staging writes and an isolated commit have no wait state.
// After a fabric reset, or once the core is seen in reset, no handshake starts
// until 32 cycles after the core is seen out of reset and the acknowledge
// reads low.
module tau_top_ahb (
    input  wire         hclk,
    input  wire         reset,
    input  wire         ahb_hsel,
    input  wire [11:0]  ahb_haddr,
    input  wire [1:0]   ahb_htrans,
    input  wire         ahb_hwrite,
    input  wire [2:0]   ahb_hsize,
    input  wire [31:0]  ahb_hwdata,
    input  wire         ahb_hready,
    output reg          ahb_hreadyout,
    output reg  [31:0]  ahb_hrdata,
    output reg          ahb_hresp,
    input  wire         core_in_reset,
    output reg          request,
    output reg          request_write,
    output reg  [6:0]   request_texture,
    output reg  [1:0]   request_word,
    output reg  [127:0] request_data,
    input  wire         acknowledge,
    input  wire [31:0]  read_word
);

    localparam IDENTIFICATION = 32'h54415531;

    localparam PHASE_IDLE   = 3'd0;
    localparam PHASE_STAGE  = 3'd1;
    localparam PHASE_COMMIT = 3'd2;
    localparam PHASE_ERROR  = 3'd3;
    localparam PHASE_READ   = 3'd4;
    localparam PHASE_WAIT   = 3'd5;

    // Crossings from the core
    // A fabric reset leaves both synchronizers sampling, so the slave's view of
    // the core is right from the first cycle after hresetn rises. A cleared
    // stage would show the core out of reset for three cycles. hresetn lasts at
    // least four cycles, which flushes any stale stage.
    wire core_reset_seen;
    wire acknowledge_seen;

    tau_sync #(
        .RESET_VALUE (1'b0)
    ) core_reset_sync (
        .clk      (hclk),
        .reset    (1'b0),
        .async_in (core_in_reset),
        .sync_out (core_reset_seen)
    );

    tau_sync #(
        .RESET_VALUE (1'b0)
    ) acknowledge_sync (
        .clk      (hclk),
        .reset    (1'b0),
        .async_in (acknowledge),
        .sync_out (acknowledge_seen)
    );

    // Guard
    reg [5:0] guard;
    wire      guard_running = guard != 6'd0;

    always @(posedge hclk) begin
        if (reset || core_reset_seen) begin
            guard <= 6'd32;
        end else if (guard_running) begin
            guard <= guard - 6'd1;
        end
    end

    // Data phase state
    reg [2:0] phase;
    reg [6:0] phase_texture;
    reg [1:0] phase_word;
    reg [3:0] phase_bytes;

    wire phase_ends = ahb_hreadyout;
    wire staging_write = phase_ends && phase == PHASE_STAGE;
    wire commit_write = phase_ends && phase == PHASE_COMMIT;

    // Staging register
    // The next staging state includes a staging write that ends in this
    // cycle, because a commit may follow it back to back.
    reg  [95:0] stage_data;
    reg  [11:0] stage_valid;
    reg  [6:0]  stage_texture;
    reg  [11:0] next_stage_valid;
    reg  [6:0]  next_stage_texture;
    wire [11:0] phase_byte_valid = {8'd0, phase_bytes} << (4 * phase_word);

    always @(*) begin
        next_stage_valid = stage_valid;
        next_stage_texture = stage_texture;
        if (core_reset_seen || commit_write) begin
            next_stage_valid = 12'd0;
        end else if (staging_write) begin
            next_stage_texture = phase_texture;
            if (phase_texture == stage_texture) begin
                next_stage_valid = stage_valid | phase_byte_valid;
            end else begin
                next_stage_valid = phase_byte_valid;
            end
        end
    end

    always @(posedge hclk) begin
        if (reset) begin
            stage_valid <= 12'd0;
            stage_texture <= 7'd0;
        end else begin
            stage_valid <= next_stage_valid;
            stage_texture <= next_stage_texture;
        end
    end

    integer byte_index;

    always @(posedge hclk) begin
        for (byte_index = 0; byte_index < 12; byte_index = byte_index + 1) begin
            if (staging_write && phase_byte_valid[byte_index] && !core_reset_seen) begin
                stage_data[8*byte_index+:8] <= ahb_hwdata[8*(byte_index%4)+:8];
            end
        end
    end

    // Write buffer and handshake
    // The buffer registers have no reset and change only while no request is
    // up, so the core may read them while it sees the request.
    reg  buffer_full;
    wire buffer_free = !buffer_full && !request;
    wire read_load = !phase_ends && phase == PHASE_READ && buffer_free && !core_reset_seen;
    wire handshake_start = buffer_full && !request && !guard_running && !acknowledge_seen
                        && !core_reset_seen;
    wire handshake_done = request && acknowledge_seen;

    always @(posedge hclk) begin
        if (reset || core_reset_seen) begin
            buffer_full <= 1'b0;
            request <= 1'b0;
        end else begin
            if (commit_write || read_load) begin
                buffer_full <= 1'b1;
            end else if (handshake_done) begin
                buffer_full <= 1'b0;
            end
            if (handshake_start) begin
                request <= 1'b1;
            end else if (handshake_done) begin
                request <= 1'b0;
            end
        end
    end

    always @(posedge hclk) begin
        if (commit_write) begin
            request_write <= 1'b1;
            request_texture <= phase_texture;
            request_word <= 2'd3;
            request_data <= {ahb_hwdata, stage_data};
        end else if (read_load) begin
            request_write <= 1'b0;
            request_texture <= phase_texture;
            request_word <= phase_word;
        end
    end

    // Address phase decode
    wire       address_phase = ahb_hsel && ahb_hready && ahb_htrans[1];
    wire       table_address = !ahb_haddr[11];
    wire       id_address = ahb_haddr[11:2] == 10'h200;
    wire       status_address = ahb_haddr[11:2] == 10'h201;
    wire       high_address = ahb_haddr[11] && !id_address && !status_address;
    wire [1:0] word = ahb_haddr[3:2];
    wire [6:0] texture = ahb_haddr[10:4];

    wire misaligned = ahb_hsize > 3'd2
                   || (ahb_hsize == 3'd1 && ahb_haddr[0])
                   || (ahb_hsize == 3'd2 && ahb_haddr[1:0] != 2'd0);

    wire commit_allowed = ahb_hsize == 3'd2 && next_stage_texture == texture
                       && (&next_stage_valid);

    wire refused = misaligned
                || (ahb_hwrite && !table_address)
                || (!ahb_hwrite && high_address)
                || (table_address && core_reset_seen)
                || (ahb_hwrite && table_address && word == 2'd3 && !commit_allowed);

    reg [3:0] bytes;

    always @(*) begin
        case (ahb_hsize)
            3'd0:    bytes = 4'b0001 << ahb_haddr[1:0];
            3'd1:    bytes = ahb_haddr[1] ? 4'b1100 : 4'b0011;
            default: bytes = 4'b1111;
        endcase
    end

    // A commit goes straight through when the buffer is free by the end of its
    // data phase, so one that follows another commit waits.
    wire commit_now = buffer_free && !commit_write && !guard_running;

    wire [31:0] status = {29'd0, guard_running,
                          (buffer_full && request_write) || commit_write,
                          core_reset_seen};

    always @(posedge hclk) begin
        if (reset) begin
            phase <= PHASE_IDLE;
            ahb_hreadyout <= 1'b1;
            ahb_hresp <= 1'b0;
            ahb_hrdata <= 32'd0;
        end else if (phase_ends) begin
            phase <= PHASE_IDLE;
            ahb_hreadyout <= 1'b1;
            ahb_hresp <= 1'b0;
            if (address_phase) begin
                if (refused) begin
                    phase <= PHASE_ERROR;
                    ahb_hreadyout <= 1'b0;
                    ahb_hresp <= 1'b1;
                end else if (!ahb_hwrite && id_address) begin
                    ahb_hrdata <= IDENTIFICATION;
                end else if (!ahb_hwrite && status_address) begin
                    ahb_hrdata <= status;
                end else if (!ahb_hwrite) begin
                    phase <= PHASE_READ;
                    ahb_hreadyout <= 1'b0;
                end else if (word != 2'd3) begin
                    phase <= PHASE_STAGE;
                end else if (commit_now) begin
                    phase <= PHASE_COMMIT;
                end else begin
                    phase <= PHASE_WAIT;
                    ahb_hreadyout <= 1'b0;
                end
            end
        end else begin
            case (phase)
                PHASE_ERROR: begin
                    ahb_hreadyout <= 1'b1;
                end
                PHASE_READ: begin
                    if (core_reset_seen) begin
                        phase <= PHASE_ERROR;
                        ahb_hresp <= 1'b1;
                    end else if (handshake_done && !request_write) begin
                        phase <= PHASE_IDLE;
                        ahb_hreadyout <= 1'b1;
                        ahb_hrdata <= read_word;
                    end
                end
                default: begin
                    if (core_reset_seen) begin
                        phase <= PHASE_ERROR;
                        ahb_hresp <= 1'b1;
                    end else if (buffer_free && !guard_running) begin
                        phase <= PHASE_COMMIT;
                        ahb_hreadyout <= 1'b1;
                    end
                end
            endcase
        end
    end

    always @(posedge hclk) begin
        if (phase_ends && address_phase) begin
            phase_texture <= texture;
            phase_word <= word;
            phase_bytes <= bytes;
        end
    end

endmodule
