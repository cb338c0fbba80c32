module fre_regs #(
    parameter int LANES = 2,
    parameter int LATENCY = 18
) (
    input  logic          clk,
    input  logic          rst,
    input  logic          pix_rst_n,

    input  logic          reg_req,
    input  logic          reg_we,
    input  logic [7:0]    reg_addr,
    input  logic [31:0]   reg_wdata,
    output logic          reg_ack,
    output logic [31:0]   reg_rdata,

    output logic          commit_req,
    input  logic          commit_ack,
    input  logic          pix_defaults,
    input  logic          swap_skipped,
    input  logic          frame_dropped,

    output logic [12:0]   stage_frame_height,
    output logic [8:0]    stage_blend_weight,
    output logic [15:0]   stage_cb_gain,
    output logic [9:0]    stage_cb_offset,
    output logic [15:0]   stage_cr_gain,
    output logic [9:0]    stage_cr_offset,
    output logic [69:0]   stage_luma_pivot,
    output logic [191:0]  stage_luma_a0,
    output logic [127:0]  stage_luma_a1,
    output logic [127:0]  stage_luma_a2,
    output logic [23:0]   stage_cb_c0,
    output logic [111:0]  stage_cb_coef,
    output logic [23:0]   stage_cr_c0,
    output logic [111:0]  stage_cr_coef,
    output logic [31:0]   stage_resq_y,
    output logic [31:0]   stage_resq_cb,
    output logic [31:0]   stage_resq_cr
);

    localparam logic [7:0] ADDR_CTRL = 8'h00;
    localparam logic [7:0] ADDR_STATUS = 8'h01;
    localparam logic [7:0] ADDR_INFO = 8'h02;
    localparam logic [7:0] ADDR_FRAME_HEIGHT = 8'h04;
    localparam logic [7:0] ADDR_BLEND_WEIGHT = 8'h05;
    localparam logic [7:0] ADDR_CB_SCALE = 8'h06;
    localparam logic [7:0] ADDR_CR_SCALE = 8'h07;
    localparam logic [7:0] ADDR_CB_C0 = 8'h28;
    localparam logic [7:0] ADDR_CR_C0 = 8'h30;
    localparam logic [7:0] ADDR_RESQ_Y = 8'h38;
    localparam logic [7:0] ADDR_RESQ_CB = 8'h39;
    localparam logic [7:0] ADDR_RESQ_CR = 8'h3a;

    // pixel-domain handshake and status
    logic ack_sync;
    logic pix_defaults_sync;
    logic swap_skipped_sync;
    logic frame_dropped_sync;

    fre_sync #(
        .WIDTH (4)
    ) u_sync (
        .clk (clk),
        .d   ({frame_dropped, swap_skipped, pix_defaults, commit_ack}),
        .q   ({frame_dropped_sync, swap_skipped_sync, pix_defaults_sync, ack_sync})
    );

    // The pixel reset input as this domain sees it. Every pixel-domain flop, the reset
    // synchronizer included, has a synchronous reset or none, so until pix_clk has run two edges
    // with pix_rst_n low the pixel domain acts on its power-up state, and may raise the
    // acknowledge for a cycle or two. The acknowledge is therefore taken only once pix_rst_n has
    // been seen high through this synchronizer and one more cycle. A real acknowledge comes
    // after the start-up sequence, at least 256 pix_clk cycles after the release.
    logic pix_rst_seen;
    logic pix_up;

    fre_rst_sync u_pix_rst (
        .clk      (clk),
        .rst_n_in (pix_rst_n),
        .rst      (pix_rst_seen)
    );

    always_ff @(posedge clk) begin
        if (rst) begin
            pix_up <= 1'b0;
        end else begin
            pix_up <= !pix_rst_seen;
        end
    end

    // staging registers
    logic [12:0] frame_height;
    logic [8:0]  blend_weight;
    logic [25:0] cb_scale;
    logic [25:0] cr_scale;
    logic [9:0]  pivot [7];
    logic [23:0] a0 [8];
    logic [15:0] a1 [8];
    logic [15:0] a2 [8];
    logic [23:0] cb_c0;
    logic [15:0] cb_coef [7];
    logic [23:0] cr_c0;
    logic [15:0] cr_coef [7];
    logic [31:0] resq_y;
    logic [31:0] resq_cb;
    logic [31:0] resq_cr;

    assign stage_frame_height = frame_height;
    assign stage_blend_weight = blend_weight;
    assign stage_cb_gain = cb_scale[15:0];
    assign stage_cb_offset = cb_scale[25:16];
    assign stage_cr_gain = cr_scale[15:0];
    assign stage_cr_offset = cr_scale[25:16];
    assign stage_cb_c0 = cb_c0;
    assign stage_cr_c0 = cr_c0;
    assign stage_resq_y = resq_y;
    assign stage_resq_cb = resq_cb;
    assign stage_resq_cr = resq_cr;

    for (genvar k = 1; k <= 7; k++) begin : g_coef
        assign stage_luma_pivot[10*k-1 -: 10] = pivot[k-1];
        assign stage_cb_coef[16*k-1 -: 16] = cb_coef[k-1];
        assign stage_cr_coef[16*k-1 -: 16] = cr_coef[k-1];
    end

    for (genvar i = 0; i < 8; i++) begin : g_piece
        assign stage_luma_a0[24*i+23 -: 24] = a0[i];
        assign stage_luma_a1[16*i+15 -: 16] = a1[i];
        assign stage_luma_a2[16*i+15 -: 16] = a2[i];
    end

    // register port
    typedef enum logic [1:0] {
        PORT_IDLE,
        PORT_ACCESS,
        PORT_WAIT
    } port_state_t;

    port_state_t port_state;
    logic access;

    assign access = port_state == PORT_ACCESS;

    always_ff @(posedge clk) begin
        if (rst) begin
            port_state <= PORT_IDLE;
            reg_ack <= 1'b0;
        end else begin
            reg_ack <= access;
            case (port_state)
                PORT_IDLE: begin
                    if (reg_req) begin
                        port_state <= PORT_ACCESS;
                    end
                end
                PORT_ACCESS: begin
                    port_state <= PORT_WAIT;
                end
                default: begin
                    if (!reg_req) begin
                        port_state <= PORT_IDLE;
                    end
                end
            endcase
        end
    end

    // address decode
    logic [4:0] group;
    logic [2:0] index;
    logic staging_addr;
    logic commit_write;
    logic staging_write;
    logic status_write;
    logic busy;

    // c1 to c7 follow c0 in the map, so their array index is one less
    assign group = reg_addr[7:3];
    assign index = (group == 5'h05 || group == 5'h06) ? reg_addr[2:0] - 3'd1 : reg_addr[2:0];
    assign staging_addr = (reg_addr >= ADDR_FRAME_HEIGHT && reg_addr <= 8'h0e)
                       || (reg_addr >= 8'h10 && reg_addr <= ADDR_RESQ_CR);
    assign commit_write = access && reg_we && reg_addr == ADDR_CTRL && reg_wdata[0];
    assign staging_write = access && reg_we && staging_addr && !busy;
    assign status_write = access && reg_we && reg_addr == ADDR_STATUS;

    // staging registers keep their contents through a register reset
    always_ff @(posedge clk) begin
        if (staging_write && !rst) begin
            case (reg_addr)
                ADDR_FRAME_HEIGHT: frame_height <= reg_wdata[12:0];
                ADDR_BLEND_WEIGHT: blend_weight <= reg_wdata[8:0];
                ADDR_CB_SCALE: cb_scale <= reg_wdata[25:0];
                ADDR_CR_SCALE: cr_scale <= reg_wdata[25:0];
                ADDR_CB_C0: cb_c0 <= reg_wdata[23:0];
                ADDR_CR_C0: cr_c0 <= reg_wdata[23:0];
                ADDR_RESQ_Y: resq_y <= reg_wdata;
                ADDR_RESQ_CB: resq_cb <= reg_wdata;
                ADDR_RESQ_CR: resq_cr <= reg_wdata;
                default: begin
                    case (group)
                        5'h01: pivot[index] <= reg_wdata[9:0];
                        5'h02: a0[index] <= reg_wdata[23:0];
                        5'h03: a1[index] <= reg_wdata[15:0];
                        5'h04: a2[index] <= reg_wdata[15:0];
                        5'h05: cb_coef[index] <= reg_wdata[15:0];
                        5'h06: cr_coef[index] <= reg_wdata[15:0];
                        default: ;
                    endcase
                end
            endcase
        end
    end

    // commit handshake
    typedef enum logic [1:0] {
        COMMIT_IDLE,
        COMMIT_ARM,
        COMMIT_REQUEST,
        COMMIT_RELEASE
    } commit_state_t;

    commit_state_t commit_state;
    logic discarded;

    assign busy = commit_state != COMMIT_IDLE;

    always_ff @(posedge clk) begin
        if (rst) begin
            commit_state <= COMMIT_IDLE;
            commit_req <= 1'b0;
        end else begin
            case (commit_state)
                COMMIT_IDLE: begin
                    if (commit_write) begin
                        commit_state <= COMMIT_ARM;
                    end
                end
                COMMIT_ARM: begin
                    if (!ack_sync) begin
                        commit_state <= COMMIT_REQUEST;
                        commit_req <= 1'b1;
                    end
                end
                COMMIT_REQUEST: begin
                    if (ack_sync && pix_up) begin
                        commit_state <= COMMIT_RELEASE;
                        commit_req <= 1'b0;
                    end
                end
                default: begin
                    if (!ack_sync) begin
                        commit_state <= COMMIT_IDLE;
                    end
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            discarded <= 1'b0;
        end else if (busy && (commit_write || (access && reg_we && staging_addr))) begin
            discarded <= 1'b1;
        end else if (status_write && reg_wdata[2]) begin
            discarded <= 1'b0;
        end
    end

    // read data
    logic [31:0] read_value;

    always_comb begin
        read_value = 32'd0;
        case (reg_addr)
            ADDR_STATUS: read_value[4:0] = {frame_dropped_sync, swap_skipped_sync, discarded, pix_defaults_sync, busy};
            ADDR_INFO: read_value[11:0] = {4'(LANES), 8'(LATENCY)};
            ADDR_FRAME_HEIGHT: read_value[12:0] = frame_height;
            ADDR_BLEND_WEIGHT: read_value[8:0] = blend_weight;
            ADDR_CB_SCALE: read_value[25:0] = cb_scale;
            ADDR_CR_SCALE: read_value[25:0] = cr_scale;
            ADDR_CB_C0: read_value[23:0] = cb_c0;
            ADDR_CR_C0: read_value[23:0] = cr_c0;
            ADDR_RESQ_Y: read_value = resq_y;
            ADDR_RESQ_CB: read_value = resq_cb;
            ADDR_RESQ_CR: read_value = resq_cr;
            default: begin
                case (group)
                    5'h01: read_value[9:0] = (index == 3'd7) ? 10'd0 : pivot[index];
                    5'h02: read_value[23:0] = a0[index];
                    5'h03: read_value[15:0] = a1[index];
                    5'h04: read_value[15:0] = a2[index];
                    5'h05: read_value[15:0] = cb_coef[index];
                    5'h06: read_value[15:0] = cr_coef[index];
                    default: ;
                endcase
            end
        endcase
    end

    always_ff @(posedge clk) begin
        if (rst || !access || reg_we) begin
            reg_rdata <= 32'd0;
        end else begin
            reg_rdata <= read_value;
        end
    end

endmodule
