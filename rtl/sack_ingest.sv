// ============================================================================
// sack_ingest.sv : input buffer, slot selection and IN stage
// ============================================================================

module sack_ingest (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // Range stream
    input  logic        rng_valid,
    input  logic [63:0] rng_data,
    output logic        rng_ready,

    // Control
    input  logic        enable,
    input  logic        ready,
    input  logic        sweep_request,
    output logic        sweep_last,
    input  logic        command_valid,
    input  logic [1:0]  command_kind,
    input  logic [6:0]  command_connection,
    input  logic [31:0] command_base,
    output logic        command_taken,
    output logic        busy,
    output logic        count_range,
    output logic        count_malformed,

    // IN stage
    input  logic        stall,
    output logic        in_valid,
    output logic [1:0]  in_kind,
    output logic [6:0]  in_conn,
    output logic [31:0] in_first,
    output logic [6:0]  in_length
);

    localparam logic [1:0] KIND_RANGE      = 2'd0;
    localparam logic [1:0] KIND_MALFORMED  = 2'd1;
    localparam logic [1:0] KIND_INITIALISE = 2'd2;

    logic        range_ready;
    logic        push;
    logic        pop;
    logic        write_pointer;
    logic        read_pointer;
    logic [1:0]  entry_valid;
    logic [1:0]  entry_valid_next;
    logic        entry0_clk;
    logic        entry1_clk;
    logic [45:0] entry0;
    logic [45:0] entry1;
    logic [45:0] head;
    logic        head_valid;
    logic [31:0] head_first;
    logic [6:0]  head_length;
    logic [6:0]  head_connection;
    logic        head_malformed;
    logic        taken_malformed;
    logic [6:0]  sweep_connection;
    logic        command_waiting;
    logic [1:0]  command_ahead;
    logic        command_clear;
    logic        select_command;
    logic        select_sweep;
    logic        select_range;
    logic        slot_load;
    logic [1:0]  slot_kind;
    logic [6:0]  slot_connection;
    logic [31:0] slot_first;
    logic [6:0]  slot_length;
    logic [17:0] unused_reserved;

    // Reserved range bits
    assign unused_reserved = rng_data[63:46];

    // Input buffer
    assign rng_ready = range_ready && rst_n;
    assign push      = rng_valid && rng_ready;

    always_comb begin
        entry_valid_next = entry_valid;
        if (pop)
            entry_valid_next[read_pointer] = 1'b0;
        if (push)
            entry_valid_next[write_pointer] = 1'b1;
    end

    // The ready flop looks one transfer ahead, so the second entry takes the
    // range that arrives while ready is falling.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            range_ready   <= 1'b0;
            entry_valid   <= '0;
            write_pointer <= 1'b0;
            read_pointer  <= 1'b0;
        end else begin
            range_ready <= ready && enable && (entry_valid_next != 2'b11);
            entry_valid <= entry_valid_next;
            if (push)
                write_pointer <= !write_pointer;
            if (pop)
                read_pointer <= !read_pointer;
        end
    end

    sack_clock_gate entry0_gate (
        .clk         (clk),
        .enable      (push && !write_pointer),
        .test_enable (scan_en),
        .gated_clk   (entry0_clk)
    );

    sack_clock_gate entry1_gate (
        .clk         (clk),
        .enable      (push && write_pointer),
        .test_enable (scan_en),
        .gated_clk   (entry1_clk)
    );

    always_ff @(posedge entry0_clk) begin
        entry0 <= rng_data[45:0];
    end

    always_ff @(posedge entry1_clk) begin
        entry1 <= rng_data[45:0];
    end

    // Field decode
    assign head            = read_pointer ? entry1 : entry0;
    assign head_valid      = entry_valid[read_pointer];
    assign head_first      = head[31:0];
    assign head_length     = head[38:32];
    assign head_connection = head[45:39];
    assign head_malformed  = (head_length == 7'd0) || (head_length > 7'd64);
    assign taken_malformed = (rng_data[38:32] == 7'd0) || (rng_data[38:32] > 7'd64);

    // Command order
    // A command enters behind every range that the buffer held on the edge
    // that raised it. Those ranges are counted then and counted down as they
    // leave, and ranges taken later wait behind the command.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            command_waiting <= 1'b0;
            command_ahead   <= 2'd0;
        end else begin
            command_waiting <= command_valid && !command_taken;
            if (!command_waiting)
                command_ahead <= {entry_valid[1] && entry_valid[0], entry_valid[1] != entry_valid[0]} - {1'b0, pop};
            else
                command_ahead <= command_ahead - {1'b0, pop};
        end
    end

    assign command_clear = command_waiting ? (command_ahead == 2'd0) : (entry_valid == 2'b00);

    // Slot selection
    assign select_command = command_valid && command_clear;
    assign select_sweep   = !command_valid && sweep_request;
    assign select_range   = !select_command && !select_sweep && head_valid;

    assign slot_load     = !stall && (select_command || select_sweep || select_range);
    assign command_taken = !stall && select_command;
    assign pop           = !stall && select_range;
    assign sweep_last    = !stall && select_sweep && (sweep_connection == 7'd127);

    always_comb begin
        if (select_command) begin
            slot_kind       = command_kind;
            slot_connection = command_connection;
            slot_first      = command_base;
            slot_length     = 7'd0;
        end else if (select_sweep) begin
            slot_kind       = KIND_INITIALISE;
            slot_connection = sweep_connection;
            slot_first      = '0;
            slot_length     = 7'd0;
        end else begin
            slot_kind       = head_malformed ? KIND_MALFORMED : KIND_RANGE;
            slot_connection = head_connection;
            slot_first      = head_first;
            slot_length     = head_length;
        end
    end

    // Sweep connection
    always_ff @(posedge clk) begin
        if (!rst_n)
            sweep_connection <= '0;
        else if (!stall && select_sweep)
            sweep_connection <= sweep_connection + 7'd1;
    end

    // IN stage
    // The buffer head is the IN stage, so the slot goes straight to the RD
    // register and the ACK leaves eight cycles after its range.
    assign in_valid  = slot_load;
    assign in_kind   = slot_kind;
    assign in_conn   = slot_connection;
    assign in_first  = slot_first;
    assign in_length = slot_length;

    // Counter flags
    // A range counts once it is taken, so that the count holds ranges that
    // still wait in the input buffer.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            count_range     <= 1'b0;
            count_malformed <= 1'b0;
        end else begin
            count_range     <= push;
            count_malformed <= push && taken_malformed;
        end
    end

    assign busy = entry_valid != 2'b00;

endmodule
