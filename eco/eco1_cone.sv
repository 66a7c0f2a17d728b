// ============================================================================
// eco1_cone.sv  Coalescing ECO logic between release 1.1 nets
// ============================================================================

`default_nettype none

module eco1_cone (
    input  wire logic          clk,
    input  wire logic          scan_en,
    input  wire logic          rst,

    // AHB-Lite inputs behind their port buffers
    input  wire logic          ahb_hsel,
    input  wire logic          ahb_htrans_1,
    input  wire logic          ahb_hready,
    input  wire logic          ahb_hwrite,
    input  wire logic [11:0]   ahb_haddr,
    input  wire logic [2:0]    ahb_hsize,
    input  wire logic [12:0]   ahb_hwdata,

    // Register outputs as the scan flops give them, inverted
    input  wire logic          hreadyout_n,
    input  wire logic          read_wait_n,
    input  wire logic [4:0]    read_register_n,
    input  wire logic          write_pending_n,
    input  wire logic          write_phase_n,
    input  wire logic          push_wait_n,
    input  wire logic          desc_push_n,
    input  wire logic          irq_enable_n,
    input  wire logic          rd_empty_held_n,
    input  wire logic          cpl_rd_rst_n,
    input  wire logic [4:0]    rd_count_n,

    // Next states of release 1.1
    input  wire logic          old_hreadyout,
    input  wire logic          old_hresp,
    input  wire logic          old_write_pending,
    input  wire logic          old_write_phase,
    input  wire logic          old_read_wait,
    input  wire logic [12:0]   old_hrdata,
    input  wire logic          old_irq,

    // Next states of release 1.2
    output logic               new_hreadyout,
    output logic               new_hresp,
    output logic               new_write_pending,
    output logic               new_write_phase,
    output logic               new_read_wait,
    output logic      [12:0]   new_hrdata,
    output logic               new_irq
);

    localparam logic [4:0]  REG_ID          = 5'd0;
    localparam logic [4:0]  REG_CTRL        = 5'd1;
    localparam logic [4:0]  REG_IRQ_HOLDOFF = 5'd21;
    localparam logic [11:0] ADDR_CPL_POP    = 12'h050;
    localparam logic [11:0] ADDR_HOLDOFF    = 12'h054;
    localparam logic [2:0]  SIZE_WORD       = 3'b010;

    // ========================================================================
    // Register values
    // ========================================================================

    logic       hreadyout;
    logic       read_wait;
    logic [4:0] read_register;
    logic       write_pending;
    logic       busy;
    logic       push_wait;
    logic       irq_enable;
    logic       cpl_empty;
    logic [4:0] cpl_count;

    assign hreadyout     = ~hreadyout_n;
    assign read_wait     = ~read_wait_n;
    assign read_register = ~read_register_n;
    assign write_pending = ~write_pending_n;
    assign busy          = ~write_phase_n | ~desc_push_n;
    assign push_wait     = ~push_wait_n;
    assign irq_enable    = ~irq_enable_n;
    assign cpl_empty     = ~rd_empty_held_n | ~cpl_rd_rst_n;
    assign cpl_count     = ~rd_count_n;

    // ========================================================================
    // Address phase
    // ========================================================================

    logic access;
    logic word;
    logic hit;
    logic pop;

    assign access = ahb_hsel & ahb_htrans_1 & ahb_hready & hreadyout & ~rst;
    assign word   = access & (ahb_hsize == SIZE_WORD);
    assign hit    = word & (ahb_haddr == ADDR_HOLDOFF);
    assign pop    = word & ahb_hwrite & (ahb_haddr == ADDR_CPL_POP) & ~cpl_empty;

    // ========================================================================
    // Coalescing registers
    // ========================================================================

    logic        write_control;
    logic        write_holdoff;
    logic [4:0]  threshold;
    logic [11:0] holdoff;
    logic        due;

    assign write_control = write_pending & (read_register == REG_CTRL);
    assign write_holdoff = write_pending & (read_register == REG_IRQ_HOLDOFF);

    rce_irq_coalesce u_irq_coalesce (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .write_control (write_control),
        .write_holdoff (write_holdoff),
        .write_data    (ahb_hwdata),
        .cpl_empty     (cpl_empty),
        .cpl_pop       (pop),
        .cpl_count     (cpl_count),
        .threshold     (threshold),
        .holdoff       (holdoff),
        .due           (due)
    );

    // ========================================================================
    // Response at 0x054
    // ========================================================================

    logic held_read;
    logic response;

    // The push wait comes first in the slave's response, so the new answer
    // stands only outside it.
    assign held_read = ~ahb_hwrite & busy;
    assign response  = hit & ~push_wait;

    assign new_hreadyout     = response ? ~held_read : old_hreadyout;
    assign new_hresp         = response ? 1'b0 : old_hresp;
    assign new_write_pending = hit ? ahb_hwrite : old_write_pending;
    assign new_write_phase   = hit ? ahb_hwrite : old_write_phase;
    assign new_read_wait     = hit ? held_read : old_read_wait;

    // ========================================================================
    // Read data
    // ========================================================================

    logic [4:0] load_address;
    logic       load_direct;
    logic       load_id;
    logic       load_control;
    logic       load_holdoff;

    // A held read and a direct read never meet, since a held read keeps
    // ahb_hreadyout low.
    assign load_address = read_wait ? read_register : ahb_haddr[6:2];
    assign load_direct  = word & ~ahb_hwrite & ~busy & (ahb_haddr[11:7] == 5'd0) & (ahb_haddr[1:0] == 2'b00);
    assign load_id      = ~rst & (read_wait | load_direct) & (load_address == REG_ID);
    assign load_control = ~rst & (read_wait | load_direct) & (load_address == REG_CTRL);
    assign load_holdoff = ~rst & (read_wait | load_direct) & (load_address == REG_IRQ_HOLDOFF);

    always_comb begin
        new_hrdata = old_hrdata | (load_holdoff ? {1'b0, holdoff} : 13'd0);
        new_hrdata[12:8] = new_hrdata[12:8] | (load_control ? threshold : 5'd0);
        new_hrdata[8] = new_hrdata[8] & ~load_id;
        new_hrdata[9] = new_hrdata[9] | load_id;
    end

    assign new_irq = old_irq & due;

endmodule

`default_nettype wire
