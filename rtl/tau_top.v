// Fritzlar-TAU block: eight tau_tile instances over the band logic
module tau_top (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          req_valid,
    output wire          req_ready,
    input  wire [1023:0] req_coord,
    input  wire [6:0]    req_texture,
    input  wire [12:0]   req_lod_bias,
    output wire [7:0]    fetch_valid,
    input  wire [7:0]    fetch_ready,
    output wire [511:0]  fetch_data,
    output wire [3:0]    rec_valid,
    input  wire [3:0]    rec_ready,
    output wire [767:0]  rec_data,
    input  wire          hclk,
    input  wire          hresetn,
    input  wire          ahb_hsel,
    input  wire [11:0]   ahb_haddr,
    input  wire [1:0]    ahb_htrans,
    input  wire          ahb_hwrite,
    input  wire [2:0]    ahb_hsize,
    input  wire [31:0]   ahb_hwdata,
    input  wire          ahb_hready,
    output wire          ahb_hreadyout,
    output wire [31:0]   ahb_hrdata,
    output wire          ahb_hresp,
    input  wire          scan_en,
    input  wire [16:0]   scan_in,
    output wire [16:0]   scan_out
);

    // Fetch queue depths from the counted credit loops
    // A lower lane's credit is back in the tile's counter 10 cycles after it
    // was spent: the tile's select and output registers, transport register,
    // band register, queue entry, offer register, credit register, return
    // transport register, the tile's credit register and its counter. An
    // upper lane adds one feedthrough register each way. Spare entries absorb
    // a port that serves another lane for a while: the workload ran at 86%
    // with the bare loop counts and at 100% with one or more to spare
    // (bench-001), and two are kept.
    localparam FETCH_DEPTH_LOWER = 12;
    localparam FETCH_DEPTH_UPPER = 14;

    // Edge buffer depths from the counted credit loops
    // A fetch port's credit is spent on a grant and usable again three cycles
    // later: head register, credit register, counter. A record port's credit
    // goes round the macro read, the launch register beside the macros, the
    // head register, the credit register and the counter, five cycles. The
    // launch register drives the band wire to the edge buffer directly, since
    // each further transport register would add two entries to every record
    // edge buffer, where the east end has no room for them.
    localparam FETCH_PORT_DEPTH = 3;
    localparam RECORD_STAGES = 1;
    localparam RECORD_PORT_DEPTH = 2 * RECORD_STAGES + 3;

    // The tile frees one inbound entry per beat
    localparam CREDITS_PER_QUAD = 2;

    assign scan_out = 17'd0;

    // Resets
    // hresetn is released synchronously to hclk, as AHB-Lite requires, so the
    // slave takes it as its synchronous reset without a synchronizer. A
    // transfer in the first cycle after release then completes normally.
    wire core_reset_n;
    wire fabric_reset = !hresetn;

    tau_reset_sync core_reset_sync (
        .clk           (clk),
        .async_reset_n (rst_n),
        .sync_reset_n  (core_reset_n)
    );

    // Reset distribution
    // The lower tile of each column takes its reset from a band register, and
    // the upper tile through the lower tile's feedthrough.
    reg       core_reset;
    reg [3:0] tile_reset_n;

    (* keep *)
    always @(posedge clk) begin
        core_reset <= !core_reset_n;
    end

    always @(posedge clk) begin
        tile_reset_n <= {4{core_reset_n}};
    end

    // Reset copies for the clock gates
    // Every clock gate opens during reset, and a gate's enable must come from
    // a register close to it. The feeder, the crossbar, each lane queue and
    // each record column therefore take a copy of the reset register placed
    // among their gates.
    // keep stops synthesis from merging the copies with each other and with
    // core_reset.
    reg       feeder_reset;
    reg       crossbar_reset;
    reg [7:0] queue_reset;
    reg [3:0] column_reset;

    (* keep *)
    always @(posedge clk) begin
        feeder_reset <= !core_reset_n;
    end

    (* keep *)
    always @(posedge clk) begin
        crossbar_reset <= !core_reset_n;
    end

    genvar copy;
    integer port_index;
    generate
        for (copy = 0; copy < 8; copy = copy + 1) begin : queue_reset_copy
            (* keep *)
            always @(posedge clk) begin
                queue_reset[copy] <= !core_reset_n;
            end
        end

        for (copy = 0; copy < 4; copy = copy + 1) begin : column_reset_copy
            (* keep *)
            always @(posedge clk) begin
                column_reset[copy] <= !core_reset_n;
            end
        end
    endgenerate

    // Descriptor table
    wire         table_read_enable;
    wire [6:0]   table_read_address;
    wire [127:0] table_read_data;
    wire         commit;
    wire [6:0]   commit_texture;
    wire [127:0] commit_data;

    tau_sram_128x64 u_desc_lo (
        .clk           (clk),
        .read_enable   (table_read_enable),
        .read_address  (table_read_address),
        .read_data     (table_read_data[63:0]),
        .write_enable  (commit),
        .write_address (commit_texture),
        .write_data    (commit_data[63:0]),
        .write_mask    ({64{1'b1}})
    );

    tau_sram_128x64 u_desc_hi (
        .clk           (clk),
        .read_enable   (table_read_enable),
        .read_address  (table_read_address),
        .read_data     (table_read_data[127:64]),
        .write_enable  (commit),
        .write_address (commit_texture),
        .write_data    (commit_data[127:64]),
        .write_mask    ({64{1'b1}})
    );

    // AHB-Lite slave and the handshake to the core
    wire         request;
    wire         request_write;
    wire [6:0]   request_texture;
    wire [1:0]   request_word;
    wire [127:0] request_data;
    wire         acknowledge;
    wire [31:0]  read_word;

    tau_top_ahb ahb (
        .hclk            (hclk),
        .reset           (fabric_reset),
        .ahb_hsel        (ahb_hsel),
        .ahb_haddr       (ahb_haddr),
        .ahb_htrans      (ahb_htrans),
        .ahb_hwrite      (ahb_hwrite),
        .ahb_hsize       (ahb_hsize),
        .ahb_hwdata      (ahb_hwdata),
        .ahb_hready      (ahb_hready),
        .ahb_hreadyout   (ahb_hreadyout),
        .ahb_hrdata      (ahb_hrdata),
        .ahb_hresp       (ahb_hresp),
        .core_in_reset   (core_reset),
        .request         (request),
        .request_write   (request_write),
        .request_texture (request_texture),
        .request_word    (request_word),
        .request_data    (request_data),
        .acknowledge     (acknowledge),
        .read_word       (read_word)
    );

    wire       ahb_read_pending;
    wire [6:0] ahb_read_texture;
    wire       ahb_read_force;
    wire       ahb_read_grant;

    tau_top_table_port table_port (
        .clk             (clk),
        .reset           (core_reset),
        .request         (request),
        .request_write   (request_write),
        .request_texture (request_texture),
        .request_word    (request_word),
        .request_data    (request_data),
        .acknowledge     (acknowledge),
        .read_word       (read_word),
        .commit          (commit),
        .commit_texture  (commit_texture),
        .commit_data     (commit_data),
        .read_pending    (ahb_read_pending),
        .read_texture    (ahb_read_texture),
        .read_force      (ahb_read_force),
        .read_grant      (ahb_read_grant),
        .read_data       (table_read_data)
    );

    // Feeder
    wire [3:0]   lower_quad_valid;
    wire [719:0] lower_quad_data;
    wire [3:0]   upper_quad_valid;
    wire [719:0] upper_quad_data;
    wire [3:0]   lower_quad_credit;
    wire [3:0]   upper_quad_credit;
    wire [3:0]   slot_release;
    wire [3:0]   quarter_busy;

    tau_top_feeder #(
        .CREDITS_PER_QUAD (CREDITS_PER_QUAD)
    ) feeder (
        .clk                (clk),
        .reset              (feeder_reset),
        .scan_en            (scan_en),
        .req_valid          (req_valid),
        .req_ready          (req_ready),
        .req_coord          (req_coord),
        .req_texture        (req_texture),
        .req_lod_bias       (req_lod_bias),
        .lower_quad_valid   (lower_quad_valid),
        .lower_quad_data    (lower_quad_data),
        .upper_quad_valid   (upper_quad_valid),
        .upper_quad_data    (upper_quad_data),
        .lower_quad_credit  (lower_quad_credit),
        .upper_quad_credit  (upper_quad_credit),
        .slot_release       (slot_release),
        .quarter_busy       (quarter_busy),
        .table_read_enable  (table_read_enable),
        .table_read_address (table_read_address),
        .table_read_data    (table_read_data),
        .commit             (commit),
        .commit_texture     (commit_texture),
        .commit_data        (commit_data),
        .ahb_read_pending   (ahb_read_pending),
        .ahb_read_texture   (ahb_read_texture),
        .ahb_read_force     (ahb_read_force),
        .ahb_read_grant     (ahb_read_grant)
    );

    // Tiles, lanes 0 to 3 from the lower row and 4 to 7 from the upper row
    wire [7:0]   lane_fetch_valid;
    wire [407:0] lane_fetch_data;
    wire [7:0]   lane_fetch_credit;
    wire [3:0]   lower_rec_valid;
    wire [415:0] lower_rec_data;
    wire [3:0]   upper_rec_valid;
    wire [415:0] upper_rec_data;

    wire [3:0]   lower_chain [0:3];
    wire [3:0]   upper_chain_in [0:3];
    wire [3:0]   upper_chain_out [0:3];
    wire [3:0]   up_rst_n;
    wire [3:0]   up_scan_en;
    wire [3:0]   up_quad_valid;
    wire [719:0] up_quad_data;
    wire [3:0]   up_quad_credit;
    wire [3:0]   up_fetch_valid;
    wire [203:0] up_fetch_data;
    wire [3:0]   up_fetch_credit;
    wire [3:0]   up_rec_valid;
    wire [415:0] up_rec_data;

    // Column 0
    tau_tile u_tile_lower_0 (
        .clk             (clk),
        .rst_n           (tile_reset_n[0]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[3:0]),
        .scan_out        (lower_chain[0]),
        .quad_valid      (lower_quad_valid[0]),
        .quad_data       (lower_quad_data[179:0]),
        .quad_credit     (lower_quad_credit[0]),
        .fetch_valid     (lane_fetch_valid[0]),
        .fetch_data      (lane_fetch_data[50:0]),
        .fetch_credit    (lane_fetch_credit[0]),
        .rec_valid       (lower_rec_valid[0]),
        .rec_data        (lower_rec_data[103:0]),
        .ft_rst_n        (tile_reset_n[0]),
        .ft_scan_en      (scan_en),
        .ft_scan_in      (lower_chain[0]),
        .ft_scan_out     (),
        .ft_quad_valid   (upper_quad_valid[0]),
        .ft_quad_data    (upper_quad_data[179:0]),
        .ft_quad_credit  (upper_quad_credit[0]),
        .ft_fetch_valid  (lane_fetch_valid[4]),
        .ft_fetch_data   (lane_fetch_data[254:204]),
        .ft_fetch_credit (lane_fetch_credit[4]),
        .ft_rec_valid    (upper_rec_valid[0]),
        .ft_rec_data     (upper_rec_data[103:0]),
        .up_rst_n        (up_rst_n[0]),
        .up_scan_en      (up_scan_en[0]),
        .up_scan_in      (upper_chain_in[0]),
        .up_scan_out     (upper_chain_out[0]),
        .up_quad_valid   (up_quad_valid[0]),
        .up_quad_data    (up_quad_data[179:0]),
        .up_quad_credit  (up_quad_credit[0]),
        .up_fetch_valid  (up_fetch_valid[0]),
        .up_fetch_data   (up_fetch_data[50:0]),
        .up_fetch_credit (up_fetch_credit[0]),
        .up_rec_valid    (up_rec_valid[0]),
        .up_rec_data     (up_rec_data[103:0])
    );

    // The upper tiles' own feedthrough is unused, so its inputs are tied
    tau_tile u_tile_upper_0 (
        .clk             (clk),
        .rst_n           (up_rst_n[0]),
        .scan_en         (up_scan_en[0]),
        .scan_in         (upper_chain_in[0]),
        .scan_out        (upper_chain_out[0]),
        .quad_valid      (up_quad_valid[0]),
        .quad_data       (up_quad_data[179:0]),
        .quad_credit     (up_quad_credit[0]),
        .fetch_valid     (up_fetch_valid[0]),
        .fetch_data      (up_fetch_data[50:0]),
        .fetch_credit    (up_fetch_credit[0]),
        .rec_valid       (up_rec_valid[0]),
        .rec_data        (up_rec_data[103:0]),
        .ft_rst_n        (1'b0),
        .ft_scan_en      (1'b0),
        .ft_scan_in      (4'd0),
        .ft_scan_out     (),
        .ft_quad_valid   (1'b0),
        .ft_quad_data    (180'd0),
        .ft_quad_credit  (),
        .ft_fetch_valid  (),
        .ft_fetch_data   (),
        .ft_fetch_credit (1'b0),
        .ft_rec_valid    (),
        .ft_rec_data     (),
        .up_rst_n        (),
        .up_scan_en      (),
        .up_scan_in      (),
        .up_scan_out     (4'd0),
        .up_quad_valid   (),
        .up_quad_data    (),
        .up_quad_credit  (1'b0),
        .up_fetch_valid  (1'b0),
        .up_fetch_data   (51'd0),
        .up_fetch_credit (),
        .up_rec_valid    (1'b0),
        .up_rec_data     (104'd0)
    );

    // Column 1
    tau_tile u_tile_lower_1 (
        .clk             (clk),
        .rst_n           (tile_reset_n[1]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[7:4]),
        .scan_out        (lower_chain[1]),
        .quad_valid      (lower_quad_valid[1]),
        .quad_data       (lower_quad_data[359:180]),
        .quad_credit     (lower_quad_credit[1]),
        .fetch_valid     (lane_fetch_valid[1]),
        .fetch_data      (lane_fetch_data[101:51]),
        .fetch_credit    (lane_fetch_credit[1]),
        .rec_valid       (lower_rec_valid[1]),
        .rec_data        (lower_rec_data[207:104]),
        .ft_rst_n        (tile_reset_n[1]),
        .ft_scan_en      (scan_en),
        .ft_scan_in      (lower_chain[1]),
        .ft_scan_out     (),
        .ft_quad_valid   (upper_quad_valid[1]),
        .ft_quad_data    (upper_quad_data[359:180]),
        .ft_quad_credit  (upper_quad_credit[1]),
        .ft_fetch_valid  (lane_fetch_valid[5]),
        .ft_fetch_data   (lane_fetch_data[305:255]),
        .ft_fetch_credit (lane_fetch_credit[5]),
        .ft_rec_valid    (upper_rec_valid[1]),
        .ft_rec_data     (upper_rec_data[207:104]),
        .up_rst_n        (up_rst_n[1]),
        .up_scan_en      (up_scan_en[1]),
        .up_scan_in      (upper_chain_in[1]),
        .up_scan_out     (upper_chain_out[1]),
        .up_quad_valid   (up_quad_valid[1]),
        .up_quad_data    (up_quad_data[359:180]),
        .up_quad_credit  (up_quad_credit[1]),
        .up_fetch_valid  (up_fetch_valid[1]),
        .up_fetch_data   (up_fetch_data[101:51]),
        .up_fetch_credit (up_fetch_credit[1]),
        .up_rec_valid    (up_rec_valid[1]),
        .up_rec_data     (up_rec_data[207:104])
    );

    tau_tile u_tile_upper_1 (
        .clk             (clk),
        .rst_n           (up_rst_n[1]),
        .scan_en         (up_scan_en[1]),
        .scan_in         (upper_chain_in[1]),
        .scan_out        (upper_chain_out[1]),
        .quad_valid      (up_quad_valid[1]),
        .quad_data       (up_quad_data[359:180]),
        .quad_credit     (up_quad_credit[1]),
        .fetch_valid     (up_fetch_valid[1]),
        .fetch_data      (up_fetch_data[101:51]),
        .fetch_credit    (up_fetch_credit[1]),
        .rec_valid       (up_rec_valid[1]),
        .rec_data        (up_rec_data[207:104]),
        .ft_rst_n        (1'b0),
        .ft_scan_en      (1'b0),
        .ft_scan_in      (4'd0),
        .ft_scan_out     (),
        .ft_quad_valid   (1'b0),
        .ft_quad_data    (180'd0),
        .ft_quad_credit  (),
        .ft_fetch_valid  (),
        .ft_fetch_data   (),
        .ft_fetch_credit (1'b0),
        .ft_rec_valid    (),
        .ft_rec_data     (),
        .up_rst_n        (),
        .up_scan_en      (),
        .up_scan_in      (),
        .up_scan_out     (4'd0),
        .up_quad_valid   (),
        .up_quad_data    (),
        .up_quad_credit  (1'b0),
        .up_fetch_valid  (1'b0),
        .up_fetch_data   (51'd0),
        .up_fetch_credit (),
        .up_rec_valid    (1'b0),
        .up_rec_data     (104'd0)
    );

    // Column 2
    tau_tile u_tile_lower_2 (
        .clk             (clk),
        .rst_n           (tile_reset_n[2]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[11:8]),
        .scan_out        (lower_chain[2]),
        .quad_valid      (lower_quad_valid[2]),
        .quad_data       (lower_quad_data[539:360]),
        .quad_credit     (lower_quad_credit[2]),
        .fetch_valid     (lane_fetch_valid[2]),
        .fetch_data      (lane_fetch_data[152:102]),
        .fetch_credit    (lane_fetch_credit[2]),
        .rec_valid       (lower_rec_valid[2]),
        .rec_data        (lower_rec_data[311:208]),
        .ft_rst_n        (tile_reset_n[2]),
        .ft_scan_en      (scan_en),
        .ft_scan_in      (lower_chain[2]),
        .ft_scan_out     (),
        .ft_quad_valid   (upper_quad_valid[2]),
        .ft_quad_data    (upper_quad_data[539:360]),
        .ft_quad_credit  (upper_quad_credit[2]),
        .ft_fetch_valid  (lane_fetch_valid[6]),
        .ft_fetch_data   (lane_fetch_data[356:306]),
        .ft_fetch_credit (lane_fetch_credit[6]),
        .ft_rec_valid    (upper_rec_valid[2]),
        .ft_rec_data     (upper_rec_data[311:208]),
        .up_rst_n        (up_rst_n[2]),
        .up_scan_en      (up_scan_en[2]),
        .up_scan_in      (upper_chain_in[2]),
        .up_scan_out     (upper_chain_out[2]),
        .up_quad_valid   (up_quad_valid[2]),
        .up_quad_data    (up_quad_data[539:360]),
        .up_quad_credit  (up_quad_credit[2]),
        .up_fetch_valid  (up_fetch_valid[2]),
        .up_fetch_data   (up_fetch_data[152:102]),
        .up_fetch_credit (up_fetch_credit[2]),
        .up_rec_valid    (up_rec_valid[2]),
        .up_rec_data     (up_rec_data[311:208])
    );

    tau_tile u_tile_upper_2 (
        .clk             (clk),
        .rst_n           (up_rst_n[2]),
        .scan_en         (up_scan_en[2]),
        .scan_in         (upper_chain_in[2]),
        .scan_out        (upper_chain_out[2]),
        .quad_valid      (up_quad_valid[2]),
        .quad_data       (up_quad_data[539:360]),
        .quad_credit     (up_quad_credit[2]),
        .fetch_valid     (up_fetch_valid[2]),
        .fetch_data      (up_fetch_data[152:102]),
        .fetch_credit    (up_fetch_credit[2]),
        .rec_valid       (up_rec_valid[2]),
        .rec_data        (up_rec_data[311:208]),
        .ft_rst_n        (1'b0),
        .ft_scan_en      (1'b0),
        .ft_scan_in      (4'd0),
        .ft_scan_out     (),
        .ft_quad_valid   (1'b0),
        .ft_quad_data    (180'd0),
        .ft_quad_credit  (),
        .ft_fetch_valid  (),
        .ft_fetch_data   (),
        .ft_fetch_credit (1'b0),
        .ft_rec_valid    (),
        .ft_rec_data     (),
        .up_rst_n        (),
        .up_scan_en      (),
        .up_scan_in      (),
        .up_scan_out     (4'd0),
        .up_quad_valid   (),
        .up_quad_data    (),
        .up_quad_credit  (1'b0),
        .up_fetch_valid  (1'b0),
        .up_fetch_data   (51'd0),
        .up_fetch_credit (),
        .up_rec_valid    (1'b0),
        .up_rec_data     (104'd0)
    );

    // Column 3
    tau_tile u_tile_lower_3 (
        .clk             (clk),
        .rst_n           (tile_reset_n[3]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[15:12]),
        .scan_out        (lower_chain[3]),
        .quad_valid      (lower_quad_valid[3]),
        .quad_data       (lower_quad_data[719:540]),
        .quad_credit     (lower_quad_credit[3]),
        .fetch_valid     (lane_fetch_valid[3]),
        .fetch_data      (lane_fetch_data[203:153]),
        .fetch_credit    (lane_fetch_credit[3]),
        .rec_valid       (lower_rec_valid[3]),
        .rec_data        (lower_rec_data[415:312]),
        .ft_rst_n        (tile_reset_n[3]),
        .ft_scan_en      (scan_en),
        .ft_scan_in      (lower_chain[3]),
        .ft_scan_out     (),
        .ft_quad_valid   (upper_quad_valid[3]),
        .ft_quad_data    (upper_quad_data[719:540]),
        .ft_quad_credit  (upper_quad_credit[3]),
        .ft_fetch_valid  (lane_fetch_valid[7]),
        .ft_fetch_data   (lane_fetch_data[407:357]),
        .ft_fetch_credit (lane_fetch_credit[7]),
        .ft_rec_valid    (upper_rec_valid[3]),
        .ft_rec_data     (upper_rec_data[415:312]),
        .up_rst_n        (up_rst_n[3]),
        .up_scan_en      (up_scan_en[3]),
        .up_scan_in      (upper_chain_in[3]),
        .up_scan_out     (upper_chain_out[3]),
        .up_quad_valid   (up_quad_valid[3]),
        .up_quad_data    (up_quad_data[719:540]),
        .up_quad_credit  (up_quad_credit[3]),
        .up_fetch_valid  (up_fetch_valid[3]),
        .up_fetch_data   (up_fetch_data[203:153]),
        .up_fetch_credit (up_fetch_credit[3]),
        .up_rec_valid    (up_rec_valid[3]),
        .up_rec_data     (up_rec_data[415:312])
    );

    tau_tile u_tile_upper_3 (
        .clk             (clk),
        .rst_n           (up_rst_n[3]),
        .scan_en         (up_scan_en[3]),
        .scan_in         (upper_chain_in[3]),
        .scan_out        (upper_chain_out[3]),
        .quad_valid      (up_quad_valid[3]),
        .quad_data       (up_quad_data[719:540]),
        .quad_credit     (up_quad_credit[3]),
        .fetch_valid     (up_fetch_valid[3]),
        .fetch_data      (up_fetch_data[203:153]),
        .fetch_credit    (up_fetch_credit[3]),
        .rec_valid       (up_rec_valid[3]),
        .rec_data        (up_rec_data[415:312]),
        .ft_rst_n        (1'b0),
        .ft_scan_en      (1'b0),
        .ft_scan_in      (4'd0),
        .ft_scan_out     (),
        .ft_quad_valid   (1'b0),
        .ft_quad_data    (180'd0),
        .ft_quad_credit  (),
        .ft_fetch_valid  (),
        .ft_fetch_data   (),
        .ft_fetch_credit (1'b0),
        .ft_rec_valid    (),
        .ft_rec_data     (),
        .up_rst_n        (),
        .up_scan_en      (),
        .up_scan_in      (),
        .up_scan_out     (4'd0),
        .up_quad_valid   (),
        .up_quad_data    (),
        .up_quad_credit  (1'b0),
        .up_fetch_valid  (1'b0),
        .up_fetch_data   (51'd0),
        .up_fetch_credit (),
        .up_rec_valid    (1'b0),
        .up_rec_data     (104'd0)
    );

    // Fetch lane transport
    // Every lane takes the same number of registers to the band registers,
    // so the fetches of one request still reach the crossbar together.
    wire [7:0]   band_fetch_valid;
    wire [407:0] band_fetch_data;
    wire [7:0]   queue_credit;

    genvar lane;
    generate
        for (lane = 0; lane < 8; lane = lane + 1) begin : fetch_lane
            tau_top_transport #(
                .WIDTH  (51),
                .STAGES (1)
            ) forward (
                .clk       (clk),
                .reset     (core_reset),
                .in_valid  (lane_fetch_valid[lane]),
                .in_data   (lane_fetch_data[51*lane+50:51*lane]),
                .out_valid (band_fetch_valid[lane]),
                .out_data  (band_fetch_data[51*lane+50:51*lane])
            );

            tau_top_transport #(
                .WIDTH  (1),
                .STAGES (1)
            ) credit_return (
                .clk       (clk),
                .reset     (core_reset),
                .in_valid  (queue_credit[lane]),
                .in_data   (1'b0),
                .out_valid (lane_fetch_credit[lane]),
                .out_data  ()
            );
        end
    endgenerate

    // Fetch crossbar
    wire [7:0]   port_push;
    wire [511:0] port_word;
    wire [7:0]   port_credit;
    wire [7:0]   entry_valid;
    wire [15:0]  entry_quarter;

    tau_top_crossbar #(
        .DEPTH_LOWER (FETCH_DEPTH_LOWER),
        .DEPTH_UPPER (FETCH_DEPTH_UPPER),
        .PORT_DEPTH  (FETCH_PORT_DEPTH)
    ) crossbar (
        .clk         (clk),
        .reset       (crossbar_reset),
        .queue_reset (queue_reset),
        .scan_en     (scan_en),
        .lane_valid  (band_fetch_valid),
        .lane_data   (band_fetch_data),
        .lane_credit (queue_credit),
        .entry_valid (entry_valid),
        .entry_quarter (entry_quarter),
        .port_push   (port_push),
        .port_word   (port_word),
        .port_credit (port_credit)
    );

    // Fetch edge buffers on the east pins
    genvar port;
    generate
        for (port = 0; port < 8; port = port + 1) begin : fetch_edge
            tau_top_edge_buffer #(
                .WIDTH (64),
                .DEPTH (FETCH_PORT_DEPTH)
            ) buffer (
                .clk       (clk),
                .reset     (core_reset),
                .push      (port_push[port]),
                .push_data (port_word[64*port+63:64*port]),
                .credit    (port_credit[port]),
                .ready     (fetch_ready[port]),
                .valid     (fetch_valid[port]),
                .data      (fetch_data[64*port+63:64*port])
            );
        end
    endgenerate

    // Sequence guard
    // An edge buffer's credit is the registered pop of its head word, so the
    // quarter of that word is registered beside it.
    reg [15:0] leave_quarter;

    always @(posedge clk) begin
        for (port_index = 0; port_index < 8; port_index = port_index + 1) begin
            leave_quarter[2*port_index+:2] <= fetch_data[64*port_index+42+:2];
        end
    end

    tau_top_sequence_guard sequence_guard (
        .clk           (clk),
        .reset         (crossbar_reset),
        .entry_valid   (entry_valid),
        .entry_quarter (entry_quarter),
        .leave_valid   (port_credit),
        .leave_quarter (leave_quarter),
        .quarter_busy  (quarter_busy)
    );

    // Record FIFOs, three macros per column
    wire [3:0]   rec_write_enable;
    wire [27:0]  rec_write_address;
    wire [767:0] rec_write_data;
    wire [3:0]   rec_read_enable;
    wire [27:0]  rec_read_address;
    wire [767:0] rec_read_data;

    genvar column;
    generate
        for (column = 0; column < 4; column = column + 1) begin : record_column
            wire         read_valid;
            wire         edge_valid;
            wire [191:0] edge_data;
            wire         edge_credit;
            wire         read_credit;

            tau_top_record_column #(
                .PORT_DEPTH (RECORD_PORT_DEPTH)
            ) fifo (
                .clk           (clk),
                .reset         (column_reset[column]),
                .scan_en       (scan_en),
                .lower_valid   (lower_rec_valid[column]),
                .lower_data    (lower_rec_data[104*column+103:104*column]),
                .upper_valid   (upper_rec_valid[column]),
                .upper_data    (upper_rec_data[104*column+103:104*column]),
                .write_enable  (rec_write_enable[column]),
                .write_address (rec_write_address[7*column+6:7*column]),
                .write_data    (rec_write_data[192*column+191:192*column]),
                .read_enable   (rec_read_enable[column]),
                .read_address  (rec_read_address[7*column+6:7*column]),
                .slot_release  (slot_release[column]),
                .read_valid    (read_valid),
                .port_credit   (read_credit)
            );

            // Launch register beside the macros
            tau_top_transport #(
                .WIDTH  (192),
                .STAGES (RECORD_STAGES)
            ) forward (
                .clk       (clk),
                .reset     (core_reset),
                .in_valid  (read_valid),
                .in_data   (rec_read_data[192*column+191:192*column]),
                .out_valid (edge_valid),
                .out_data  (edge_data)
            );

            tau_top_transport #(
                .WIDTH  (1),
                .STAGES (RECORD_STAGES - 1)
            ) credit_return (
                .clk       (clk),
                .reset     (core_reset),
                .in_valid  (edge_credit),
                .in_data   (1'b0),
                .out_valid (read_credit),
                .out_data  ()
            );

            tau_top_edge_buffer #(
                .WIDTH (192),
                .DEPTH (RECORD_PORT_DEPTH)
            ) edge_buffer (
                .clk       (clk),
                .reset     (core_reset),
                .push      (edge_valid),
                .push_data (edge_data),
                .credit    (edge_credit),
                .ready     (rec_ready[column]),
                .valid     (rec_valid[column]),
                .data      (rec_data[192*column+191:192*column])
            );
        end
    endgenerate

    tau_sram_128x64 u_rec0_0 (
        .clk           (clk),
        .read_enable   (rec_read_enable[0]),
        .read_address  (rec_read_address[6:0]),
        .read_data     (rec_read_data[63:0]),
        .write_enable  (rec_write_enable[0]),
        .write_address (rec_write_address[6:0]),
        .write_data    (rec_write_data[63:0]),
        .write_mask    ({64{1'b1}})
    );

    tau_sram_128x64 u_rec0_1 (
        .clk           (clk),
        .read_enable   (rec_read_enable[0]),
        .read_address  (rec_read_address[6:0]),
        .read_data     (rec_read_data[127:64]),
        .write_enable  (rec_write_enable[0]),
        .write_address (rec_write_address[6:0]),
        .write_data    (rec_write_data[127:64]),
        .write_mask    ({64{1'b1}})
    );

    tau_sram_128x64 u_rec0_2 (
        .clk           (clk),
        .read_enable   (rec_read_enable[0]),
        .read_address  (rec_read_address[6:0]),
        .read_data     (rec_read_data[191:128]),
        .write_enable  (rec_write_enable[0]),
        .write_address (rec_write_address[6:0]),
        .write_data    (rec_write_data[191:128]),
        .write_mask    ({64{1'b1}})
    );

    tau_sram_128x64 u_rec1_0 (
        .clk           (clk),
        .read_enable   (rec_read_enable[1]),
        .read_address  (rec_read_address[13:7]),
        .read_data     (rec_read_data[255:192]),
        .write_enable  (rec_write_enable[1]),
        .write_address (rec_write_address[13:7]),
        .write_data    (rec_write_data[255:192]),
        .write_mask    ({64{1'b1}})
    );

    tau_sram_128x64 u_rec1_1 (
        .clk           (clk),
        .read_enable   (rec_read_enable[1]),
        .read_address  (rec_read_address[13:7]),
        .read_data     (rec_read_data[319:256]),
        .write_enable  (rec_write_enable[1]),
        .write_address (rec_write_address[13:7]),
        .write_data    (rec_write_data[319:256]),
        .write_mask    ({64{1'b1}})
    );

    tau_sram_128x64 u_rec1_2 (
        .clk           (clk),
        .read_enable   (rec_read_enable[1]),
        .read_address  (rec_read_address[13:7]),
        .read_data     (rec_read_data[383:320]),
        .write_enable  (rec_write_enable[1]),
        .write_address (rec_write_address[13:7]),
        .write_data    (rec_write_data[383:320]),
        .write_mask    ({64{1'b1}})
    );

    tau_sram_128x64 u_rec2_0 (
        .clk           (clk),
        .read_enable   (rec_read_enable[2]),
        .read_address  (rec_read_address[20:14]),
        .read_data     (rec_read_data[447:384]),
        .write_enable  (rec_write_enable[2]),
        .write_address (rec_write_address[20:14]),
        .write_data    (rec_write_data[447:384]),
        .write_mask    ({64{1'b1}})
    );

    tau_sram_128x64 u_rec2_1 (
        .clk           (clk),
        .read_enable   (rec_read_enable[2]),
        .read_address  (rec_read_address[20:14]),
        .read_data     (rec_read_data[511:448]),
        .write_enable  (rec_write_enable[2]),
        .write_address (rec_write_address[20:14]),
        .write_data    (rec_write_data[511:448]),
        .write_mask    ({64{1'b1}})
    );

    tau_sram_128x64 u_rec2_2 (
        .clk           (clk),
        .read_enable   (rec_read_enable[2]),
        .read_address  (rec_read_address[20:14]),
        .read_data     (rec_read_data[575:512]),
        .write_enable  (rec_write_enable[2]),
        .write_address (rec_write_address[20:14]),
        .write_data    (rec_write_data[575:512]),
        .write_mask    ({64{1'b1}})
    );

    tau_sram_128x64 u_rec3_0 (
        .clk           (clk),
        .read_enable   (rec_read_enable[3]),
        .read_address  (rec_read_address[27:21]),
        .read_data     (rec_read_data[639:576]),
        .write_enable  (rec_write_enable[3]),
        .write_address (rec_write_address[27:21]),
        .write_data    (rec_write_data[639:576]),
        .write_mask    ({64{1'b1}})
    );

    tau_sram_128x64 u_rec3_1 (
        .clk           (clk),
        .read_enable   (rec_read_enable[3]),
        .read_address  (rec_read_address[27:21]),
        .read_data     (rec_read_data[703:640]),
        .write_enable  (rec_write_enable[3]),
        .write_address (rec_write_address[27:21]),
        .write_data    (rec_write_data[703:640]),
        .write_mask    ({64{1'b1}})
    );

    tau_sram_128x64 u_rec3_2 (
        .clk           (clk),
        .read_enable   (rec_read_enable[3]),
        .read_address  (rec_read_address[27:21]),
        .read_data     (rec_read_data[767:704]),
        .write_enable  (rec_write_enable[3]),
        .write_address (rec_write_address[27:21]),
        .write_data    (rec_write_data[767:704]),
        .write_mask    ({64{1'b1}})
    );

endmodule
