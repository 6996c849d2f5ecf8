// -----------------------------------------------------------------------------
// free_register_file.sv : register file with free read data, open clock gate
// -----------------------------------------------------------------------------

// The read data come from a port that the macro wrapper leaves unconnected,
// so the run script can tie both copies' reads together and make them inputs.
// An output left undriven would be read as a constant 0 by SAT.
module fakeregfile_128x64 (
    input  logic        rclk,
    input  logic        wclk,
    input  logic        ren_in,
    input  logic        wen_in,
    input  logic [6:0]  raddr_in,
    input  logic [6:0]  waddr_in,
    input  logic [63:0] wdata_in,
    input  logic [63:0] wmask_in,
    output logic [63:0] rdata_out,
    input  logic [63:0] free_data
);
    assign rdata_out = free_data;
endmodule

module ICGx1_ASAP7_75t_R (
    output logic GCLK,
    input  logic ENA,
    input  logic SE,
    input  logic CLK
);
    assign GCLK = CLK;
endmodule
