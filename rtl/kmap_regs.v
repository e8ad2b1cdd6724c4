// ============================================================================
// kmap_regs.v  Ring-side configuration and status registers
// ============================================================================

module kmap_regs (
    input  wire         ring_clk,
    input  wire         ring_rst_n,

    // Access from the ring node
    input  wire         write_valid,
    input  wire [5:0]   write_address,
    input  wire [31:0]  write_data,
    input  wire [5:0]   read_address,
    output reg  [31:0]  read_data,

    // Staging and commands
    output wire [3:0]   staging_epoch,
    output wire [26:0]  staging_mask,
    output wire [31:0]  staging_seed,
    output wire [9:0]   staging_load_limit,
    output wire         apply_command,
    output wire         frame_start_command,
    output wire         snapshot_command,

    // Status from the clock crossing
    input  wire         apply_busy,
    input  wire         snapshot_busy,
    input  wire [3:0]   applied_epoch,
    input  wire [26:0]  applied_mask,
    input  wire [31:0]  applied_seed,
    input  wire [9:0]   applied_load_limit,
    input  wire [178:0] snapshot
);

    // Register offsets in the window
    localparam [5:0] ADDRESS_ID                 = 6'h00;
    localparam [5:0] ADDRESS_CONTROL            = 6'h01;
    localparam [5:0] ADDRESS_STATUS             = 6'h02;
    localparam [5:0] ADDRESS_EPOCH              = 6'h04;
    localparam [5:0] ADDRESS_MASK               = 6'h05;
    localparam [5:0] ADDRESS_SEED               = 6'h06;
    localparam [5:0] ADDRESS_LOAD_LIMIT         = 6'h07;
    localparam [5:0] ADDRESS_APPLIED_EPOCH      = 6'h0C;
    localparam [5:0] ADDRESS_APPLIED_MASK       = 6'h0D;
    localparam [5:0] ADDRESS_APPLIED_SEED       = 6'h0E;
    localparam [5:0] ADDRESS_APPLIED_LOAD_LIMIT = 6'h0F;
    localparam [5:0] ADDRESS_VOXELS             = 6'h10;
    localparam [5:0] ADDRESS_PAIRS              = 6'h11;
    localparam [5:0] ADDRESS_COORDS             = 6'h12;
    localparam [5:0] ADDRESS_REFUSED_LOAD       = 6'h13;
    localparam [5:0] ADDRESS_REFUSED_SLOTS      = 6'h14;
    localparam [5:0] ADDRESS_SLOT_COUNT         = 6'h15;
    localparam [5:0] ADDRESS_STICKY             = 6'h16;

    localparam [31:0] IDENTITY = 32'h4B4D_4150;

    reg [3:0]  epoch;
    reg [26:0] mask;
    reg [31:0] seed;
    reg [9:0]  load_limit;

    // ------------------------------------------------------------------------
    // Staging registers
    // ------------------------------------------------------------------------

    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            epoch      <= 4'd0;
            mask       <= 27'h7FF_FFFF;
            seed       <= 32'h9E37_79B9;
            load_limit <= 10'd896;
        end else if (write_valid) begin
            case (write_address)
                ADDRESS_EPOCH:      epoch      <= write_data[3:0];
                ADDRESS_MASK:       mask       <= write_data[26:0];
                ADDRESS_SEED:       seed       <= write_data;
                ADDRESS_LOAD_LIMIT: load_limit <= write_data[9:0];
                default:            ;
            endcase
        end
    end

    assign staging_epoch      = epoch;
    assign staging_mask       = mask;
    assign staging_seed       = seed;
    assign staging_load_limit = load_limit;

    // ------------------------------------------------------------------------
    // Commands
    // ------------------------------------------------------------------------

    wire control_write;

    assign control_write       = write_valid & (write_address == ADDRESS_CONTROL);
    assign apply_command       = control_write & write_data[0];
    assign frame_start_command = write_data[1];
    assign snapshot_command    = control_write & write_data[2];

    // ------------------------------------------------------------------------
    // Read
    // ------------------------------------------------------------------------

    always @(*) begin
        case (read_address)
            ADDRESS_ID:                 read_data = IDENTITY;
            ADDRESS_STATUS:             read_data = {30'd0, snapshot_busy, apply_busy};
            ADDRESS_EPOCH:              read_data = {28'd0, epoch};
            ADDRESS_MASK:               read_data = {5'd0, mask};
            ADDRESS_SEED:               read_data = seed;
            ADDRESS_LOAD_LIMIT:         read_data = {22'd0, load_limit};
            ADDRESS_APPLIED_EPOCH:      read_data = {28'd0, applied_epoch};
            ADDRESS_APPLIED_MASK:       read_data = {5'd0, applied_mask};
            ADDRESS_APPLIED_SEED:       read_data = applied_seed;
            ADDRESS_APPLIED_LOAD_LIMIT: read_data = {22'd0, applied_load_limit};
            ADDRESS_VOXELS:             read_data = snapshot[31:0];
            ADDRESS_PAIRS:              read_data = snapshot[63:32];
            ADDRESS_COORDS:             read_data = snapshot[95:64];
            ADDRESS_REFUSED_LOAD:       read_data = snapshot[127:96];
            ADDRESS_REFUSED_SLOTS:      read_data = snapshot[159:128];
            ADDRESS_SLOT_COUNT:         read_data = {15'd0, snapshot[176:160]};
            ADDRESS_STICKY:             read_data = {30'd0, snapshot[178:177]};
            default:                    read_data = 32'd0;
        endcase
    end

endmodule
