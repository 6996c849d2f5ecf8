// -----------------------------------------------------------------------------
// free_register_file.v : register file macro with free read data
// -----------------------------------------------------------------------------

module fakeregfile_128x64 (
    input         rclk,
    input         wclk,
    input         ren_in,
    input         wen_in,
    input  [6:0]  raddr_in,
    input  [6:0]  waddr_in,
    input  [63:0] wdata_in,
    input  [63:0] wmask_in,
    output [63:0] rdata_out
);

    (* anyseq *) reg [63:0] read_data;

    assign rdata_out = read_data;

endmodule
