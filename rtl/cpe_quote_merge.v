// ============================================================================
// cpe_quote_merge.v : weighted merge of slice quotes toward the west edge
// ============================================================================

module cpe_quote_merge #(
    parameter SLICES = 8
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 scan_en,

    // slice quote streams
    input  wire [SLICES-1:0]    slice_valid,
    output wire [SLICES-1:0]    slice_ready,
    input  wire [80*SLICES-1:0] slice_data,

    // quote egress
    output wire                 quote_valid,
    input  wire                 quote_ready,
    output wire [79:0]          quote_data
);

    // data select groups
    localparam integer GROUP_WIDTH = 16;
    localparam integer GROUPS      = 80 / GROUP_WIDTH;

    // node s takes its own slice and the stream of slices s+1 and up
    wire [SLICES-1:0]    local_valid;
    wire [SLICES-1:0]    local_valid_next;
    wire [SLICES-1:0]    local_ready;
    wire [80*SLICES-1:0] local_data;
    wire [SLICES-1:0]    merged_valid;
    wire [SLICES-1:0]    merged_ready;
    wire [80*SLICES-1:0] merged_data;
    wire [3*SLICES-1:0]  waiting_behind;

    genvar s;
    genvar g;
    generate
        for (s = 0; s < SLICES; s = s + 1) begin : gen_node

            // reset copy of the node
            wire node_rst_n;

            cpe_reset_register u_reset (
                .clk      (clk),
                .rst_n_in (rst_n),
                .rst_n    (node_rst_n)
            );

            // slice input
            cpe_skid_buffer #(
                .WIDTH (80)
            ) u_local (
                .clk            (clk),
                .rst_n          (node_rst_n),
                .scan_en        (scan_en),
                .in_valid       (slice_valid[s]),
                .in_ready       (slice_ready[s]),
                .in_data        (slice_data[80*s +: 80]),
                .out_valid      (local_valid[s]),
                .out_valid_next (local_valid_next[s]),
                .out_ready      (local_ready[s]),
                .out_data       (local_data[80*s +: 80])
            );

            if (s == SLICES - 1) begin : gen_end
                assign merged_valid[s]         = local_valid[s];
                assign merged_data[80*s +: 80] = local_data[80*s +: 80];
                assign local_ready[s]          = merged_ready[s];
                assign waiting_behind[3*s +: 3] = 3'd0;
            end else begin : gen_merge
                wire        chain_valid;
                wire        chain_valid_next;
                wire        chain_ready;
                wire [79:0] chain_data;

                // stream from the next node east
                cpe_skid_buffer #(
                    .WIDTH (80)
                ) u_chain (
                    .clk            (clk),
                    .rst_n          (node_rst_n),
                    .scan_en        (scan_en),
                    .in_valid       (merged_valid[s+1]),
                    .in_ready       (merged_ready[s+1]),
                    .in_data        (merged_data[80*(s+1) +: 80]),
                    .out_valid      (chain_valid),
                    .out_valid_next (chain_valid_next),
                    .out_ready      (chain_ready),
                    .out_data       (chain_data)
                );

                // waiting slices east of the node
                // The count passes one node per cycle, so that no wire spans
                // more than one node, and a node sees a change east of it
                // one cycle per node late.
                reg  [2:0] waiting_count;
                wire [2:0] waiting_count_next = node_rst_n
                                              ? waiting_behind[3*(s+1) +: 3] + {2'd0, local_valid[s+1]}
                                              : 3'd0;

                always @(posedge clk) begin
                    waiting_count <= waiting_count_next;
                end

                assign waiting_behind[3*s +: 3] = waiting_count;

                // chain beats per local beat, at least one
                wire [2:0] chain_weight      = (waiting_count == 3'd0) ? 3'd1 : waiting_count;
                wire [2:0] chain_weight_next = (waiting_count_next == 3'd0) ? 3'd1 : waiting_count_next;

                // weighted round robin: one local beat per chain_weight chain beats
                reg [2:0] chain_count;
                reg [2:0] chain_count_next;

                wire chain_served = chain_count >= chain_weight;
                wire take_local   = local_valid[s] & (~chain_valid | chain_served);
                wire merged_go    = merged_valid[s] & merged_ready[s];

                assign merged_valid[s] = local_valid[s] | chain_valid;
                assign local_ready[s]  = merged_go & take_local;
                assign chain_ready     = merged_go & ~take_local;

                always @* begin
                    if (!node_rst_n) begin
                        chain_count_next = 3'd0;
                    end else if (merged_go & take_local) begin
                        chain_count_next = 3'd0;
                    end else if (merged_go & ~chain_served) begin
                        chain_count_next = chain_count + 3'd1;
                    end else begin
                        chain_count_next = chain_count;
                    end
                end

                always @(posedge clk) begin
                    chain_count <= chain_count_next;
                end

                // select of the next cycle
                wire take_local_next = local_valid_next[s]
                                     & (~chain_valid_next | (chain_count_next >= chain_weight_next));

                // data select by group
                for (g = 0; g < GROUPS; g = g + 1) begin : gen_group
                    reg group_take_local;

                    // Each group registers its own copy of take_local, kept from
                    // merging, so that no one register drives all 80 selects.
                    (* keep *)
                    always @(posedge clk) begin
                        group_take_local <= take_local_next;
                    end

                    assign merged_data[80*s + GROUP_WIDTH*g +: GROUP_WIDTH] = group_take_local
                        ? local_data[80*s + GROUP_WIDTH*g +: GROUP_WIDTH]
                        : chain_data[GROUP_WIDTH*g +: GROUP_WIDTH];
                end
            end
        end
    endgenerate

    // port stage
    wire port_valid;
    wire port_rst_n;

    cpe_reset_register u_port_reset (
        .clk      (clk),
        .rst_n_in (rst_n),
        .rst_n    (port_rst_n)
    );

    cpe_skid_buffer #(
        .WIDTH (80)
    ) u_port (
        .clk            (clk),
        .rst_n          (port_rst_n),
        .scan_en        (scan_en),
        .in_valid       (merged_valid[0]),
        .in_ready       (merged_ready[0]),
        .in_data        (merged_data[79:0]),
        .out_valid      (port_valid),
        .out_valid_next (),
        .out_ready      (quote_ready & port_rst_n),
        .out_data       (quote_data)
    );

    assign quote_valid = port_valid & port_rst_n;

endmodule
