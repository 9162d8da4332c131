// Parent of one Gironde-SMU for reading back its hand-off views, at LANES = 3
module smu_parent (
    core_clk, core_rst_n, cfg_clk, cfg_rst_n,
    scan_en, scan_in, scan_out,
    rast_valid, rast_qx, rast_qy, rast_mask, rast_depth, rast_last, rast_tile, rast_ready,
    reg_req, reg_write, reg_addr, reg_wdata, reg_ack, reg_rdata,
    tex_req_valid, tex_req_u, tex_req_v, tex_req_ref, tex_req_tag, tex_req_ready,
    tex_rsp_valid, tex_rsp_vis, tex_rsp_tag,
    rsv_valid, rsv_addr, rsv_data, rsv_last, rsv_ready,
    fill_req_valid, fill_req_addr, fill_req_ready, fill_rsp_valid, fill_rsp_data
);
    // clocks, resets and scan
    input core_clk;
    input core_rst_n;
    input cfg_clk;
    input cfg_rst_n;
    input scan_en;
    input [8:0] scan_in;
    output [8:0] scan_out;

    // rasterizer link
    input rast_valid;
    input [3:0] rast_qx;
    input [3:0] rast_qy;
    input [3:0] rast_mask;
    input [127:0] rast_depth;
    input rast_last;
    input [13:0] rast_tile;
    output rast_ready;

    // register port
    input reg_req;
    input reg_write;
    input [5:0] reg_addr;
    input [31:0] reg_wdata;
    output reg_ack;
    output [31:0] reg_rdata;

    // lookup requests and results
    input [2:0] tex_req_valid;
    input [59:0] tex_req_u;
    input [59:0] tex_req_v;
    input [95:0] tex_req_ref;
    input [23:0] tex_req_tag;
    output [2:0] tex_req_ready;
    output [2:0] tex_rsp_valid;
    output [50:0] tex_rsp_vis;
    output [23:0] tex_rsp_tag;

    // resolve
    output rsv_valid;
    output [31:0] rsv_addr;
    output [127:0] rsv_data;
    output rsv_last;
    input rsv_ready;

    // cache fill
    output fill_req_valid;
    output [31:0] fill_req_addr;
    input fill_req_ready;
    input fill_rsp_valid;
    input [127:0] fill_rsp_data;

    gironde_smu u_smu (
        .core_clk(core_clk),
        .core_rst_n(core_rst_n),
        .cfg_clk(cfg_clk),
        .cfg_rst_n(cfg_rst_n),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out),
        .rast_valid(rast_valid),
        .rast_qx(rast_qx),
        .rast_qy(rast_qy),
        .rast_mask(rast_mask),
        .rast_depth(rast_depth),
        .rast_last(rast_last),
        .rast_tile(rast_tile),
        .rast_ready(rast_ready),
        .reg_req(reg_req),
        .reg_write(reg_write),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_ack(reg_ack),
        .reg_rdata(reg_rdata),
        .tex_req_valid(tex_req_valid),
        .tex_req_u(tex_req_u),
        .tex_req_v(tex_req_v),
        .tex_req_ref(tex_req_ref),
        .tex_req_tag(tex_req_tag),
        .tex_req_ready(tex_req_ready),
        .tex_rsp_valid(tex_rsp_valid),
        .tex_rsp_vis(tex_rsp_vis),
        .tex_rsp_tag(tex_rsp_tag),
        .rsv_valid(rsv_valid),
        .rsv_addr(rsv_addr),
        .rsv_data(rsv_data),
        .rsv_last(rsv_last),
        .rsv_ready(rsv_ready),
        .fill_req_valid(fill_req_valid),
        .fill_req_addr(fill_req_addr),
        .fill_req_ready(fill_req_ready),
        .fill_rsp_valid(fill_rsp_valid),
        .fill_rsp_data(fill_rsp_data)
    );
endmodule
