// ============================================================================
// cpe_broadcast_spine.v : branch register stages between sequencer and slices
// ============================================================================

module cpe_broadcast_spine #(
    parameter SLICES      = 8,
    parameter WEST_SLICES = 5
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 status_rst_n,

    // from the sequencer
    input  wire                 bc_valid,
    input  wire [4:0]           bc_knot,
    input  wire [74:0]          bc_delta,
    input  wire [15:0]          bc_tick,
    input  wire                 bc_commit,
    input  wire                 bc_full,

    // from the book stage
    input  wire                 bk_valid,
    input  wire                 bk_close,
    input  wire [2:0]           bk_slice,
    input  wire                 bk_lane,
    input  wire [10:0]          bk_address,
    input  wire [63:0]          bk_data,

    // to the slices
    output wire [SLICES-1:0]    slice_rst_n,
    output wire [SLICES-1:0]    slice_bc_valid,
    output wire [5*SLICES-1:0]  slice_bc_knot,
    output wire [75*SLICES-1:0] slice_bc_delta,
    output wire [16*SLICES-1:0] slice_bc_tick,
    output wire [SLICES-1:0]    slice_bc_commit,
    output wire [SLICES-1:0]    slice_bc_full,
    output wire [SLICES-1:0]    slice_bk_valid,
    output wire [SLICES-1:0]    slice_bk_close,
    output wire [SLICES-1:0]    slice_bk_lane,
    output wire [11*SLICES-1:0] slice_bk_address,
    output wire [64*SLICES-1:0] slice_bk_data,

    // slice status
    input  wire [SLICES-1:0]    slice_busy,
    input  wire [SLICES-1:0]    slice_swap,
    output wire [SLICES-1:0]    busy_seen,
    output wire [SLICES-1:0]    swap_seen
);

    localparam BC_WIDTH  = 1 + 5 + 75 + 16 + 2;
    localparam BK_WIDTH  = 1 + 11 + 64;
    localparam MID_WIDTH = 1 + BC_WIDTH + 2 + 3 + BK_WIDTH;

    // Valid bits have no reset of their own. The sequencer and the book
    // stage clear theirs in the first reset cycle and the stages below
    // are flushed two cycles later, while the slices are still in reset.
    wire [BC_WIDTH-1:0]  bc_word  = {bc_valid, bc_knot, bc_delta, bc_tick, bc_commit, bc_full};
    wire [BK_WIDTH-1:0]  bk_word  = {bk_lane, bk_address, bk_data};
    wire [MID_WIDTH-1:0] mid_word = {rst_n, bc_word, bk_valid, bk_close, bk_slice, bk_word};

    // branch middle stages
    wire [MID_WIDTH-1:0] west_mid;
    wire [MID_WIDTH-1:0] east_mid;

    cpe_spine_register #(
        .WIDTH (MID_WIDTH)
    ) u_west_mid (
        .clk (clk),
        .d   (mid_word),
        .q   (west_mid)
    );

    cpe_spine_register #(
        .WIDTH (MID_WIDTH)
    ) u_east_mid (
        .clk (clk),
        .d   (mid_word),
        .q   (east_mid)
    );

    // final stage per slice
    genvar s;
    generate
        for (s = 0; s < SLICES; s = s + 1) begin : gen_slot
            localparam [2:0] SLOT = s;

            wire [MID_WIDTH-1:0] branch_mid = (s < WEST_SLICES) ? west_mid : east_mid;

            wire                branch_rst_n    = branch_mid[MID_WIDTH-1];
            wire [BC_WIDTH-1:0] branch_bc_word  = branch_mid[MID_WIDTH-2 -: BC_WIDTH];
            wire                branch_bk_valid = branch_mid[BK_WIDTH+4];
            wire                branch_bk_close = branch_mid[BK_WIDTH+3];
            wire                branch_target   = (branch_mid[BK_WIDTH+2 -: 3] == SLOT);

            wire [BC_WIDTH+1:0] final_word;
            wire [BK_WIDTH-1:0] slot_book;

            cpe_spine_register #(
                .WIDTH (BC_WIDTH + 2)
            ) u_final (
                .clk (clk),
                .d   ({branch_bc_word, branch_bk_valid & branch_target, branch_bk_close & branch_target}),
                .q   (final_word)
            );

            // Book data is registered per slice beside its pin edge: one
            // register per branch drove about 390 ps of wire into slice 5
            // (runs/26).
            cpe_spine_register #(
                .WIDTH (BK_WIDTH)
            ) u_book (
                .clk (clk),
                .d   (branch_mid[BK_WIDTH-1:0]),
                .q   (slot_book)
            );

            assign slice_rst_n[s]               = branch_rst_n;
            assign slice_bc_valid[s]            = final_word[100];
            assign slice_bc_knot[5*s +: 5]      = final_word[99:95];
            assign slice_bc_delta[75*s +: 75]   = final_word[94:20];
            assign slice_bc_tick[16*s +: 16]    = final_word[19:4];
            assign slice_bc_commit[s]           = final_word[3];
            assign slice_bc_full[s]             = final_word[2];
            assign slice_bk_valid[s]            = final_word[1];
            assign slice_bk_close[s]            = final_word[0];
            assign slice_bk_lane[s]             = slot_book[75];
            assign slice_bk_address[11*s +: 11] = slot_book[74:64];
            assign slice_bk_data[64*s +: 64]    = slot_book[63:0];

            // status return, near the slice and at the branch middle
            reg [1:0] status_near;
            reg [1:0] status_far;

            always @(posedge clk) begin
                if (!status_rst_n) begin
                    status_near <= 2'b00;
                    status_far  <= 2'b00;
                end else begin
                    status_near <= {slice_busy[s], slice_swap[s]};
                    status_far  <= status_near;
                end
            end

            assign busy_seen[s] = status_far[1];
            assign swap_seen[s] = status_far[0];
        end
    endgenerate

endmodule
