// -----------------------------------------------------------------------------
// write_gate_wrapper_check.sv : macro write enable at every write clock edge
// -----------------------------------------------------------------------------

// Write port of the macro, as the register file model samples it
module fakeregfile_128x64 (
    input  wire        rclk,
    input  wire        wclk,
    input  wire        ren_in,
    input  wire        wen_in,
    input  wire [6:0]  raddr_in,
    input  wire [6:0]  waddr_in,
    input  wire [63:0] wdata_in,
    input  wire [63:0] wmask_in,
    output wire [63:0] rdata_out
);

    reg missed = 1'b0;

    assign rdata_out = 64'd0;

    always @(posedge wclk)
        if (!wen_in) missed <= 1'b1;

    always @* assert (!missed);

endmodule

module write_gate_wrapper_check (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        read_enable,
    input  logic [6:0]  read_address,
    input  logic        write_enable,
    input  logic [6:0]  write_address,
    input  logic [63:0] write_data
);

    logic [63:0] read_data;

    sram_1r1w_128x64 register_file (
        .clk           (clk),
        .scan_en       (scan_en),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (read_data),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_data)
    );

`ifdef SCAN_LOW
    always_comb assume (!scan_en);
`endif

endmodule
