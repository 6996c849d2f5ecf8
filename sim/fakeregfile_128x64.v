// ============================================================================
// fakeregfile_128x64.v : behavioural model of the 128x64 register file
// ============================================================================

// ----------------------------------------------------------------------------
// Write log
// ----------------------------------------------------------------------------
// Each instance enrols its path once, and every write adds its instance and
// address while a testbench has set recording. The package sits in this file
// so that every build that compiles the model has it ahead of its users.
package register_file_writes;

    bit    recording;
    string instance_path [$];
    int    write_instance [$];
    int    write_address [$];
    int    idle_instance [$];
    bit    idle_write [$];

    function automatic int enrol(input string path);
        instance_path.push_back(path);
        return instance_path.size() - 1;
    endfunction

    function automatic void note(input int number, input int address);
        if (recording) begin
            write_instance.push_back(number);
            write_address.push_back(address);
        end
    endfunction

    function automatic void note_idle(input int number, input bit write);
        if (recording) begin
            idle_instance.push_back(number);
            idle_write.push_back(write);
        end
    endfunction

endpackage

// ----------------------------------------------------------------------------
// Register file
// ----------------------------------------------------------------------------
module fakeregfile_128x64 (
    input  wire        rclk,
    input  wire        wclk,
    input  wire        ren_in,
    input  wire        wen_in,
    input  wire [6:0]  raddr_in,
    input  wire [6:0]  waddr_in,
    input  wire [63:0] wdata_in,
    input  wire [63:0] wmask_in,
    output reg  [63:0] rdata_out
);

    import register_file_writes::*;

    reg [63:0] memory [0:127];
    integer    instance_number;

    initial instance_number = enrol($sformatf("%m"));

    // Read port
    always @(posedge rclk) begin
        if (ren_in)
            rdata_out <= memory[raddr_in];
    end

    // Write port
    // Nonblocking update, so a read of the same word on the same edge returns the old data.
    always @(posedge wclk) begin
        if (wen_in) begin
            memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
            note(instance_number, waddr_in);
        end
    end

    // Port clock edges with the port disabled, which the clock gates must stop
    always @(posedge rclk) begin
        if (!ren_in)
            note_idle(instance_number, 1'b0);
    end

    always @(posedge wclk) begin
        if (!wen_in)
            note_idle(instance_number, 1'b1);
    end

endmodule
