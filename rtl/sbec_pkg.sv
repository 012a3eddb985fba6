// Sizes and shared field layouts of the Storksbill-EC block.
package sbec_pkg;

  // SIZES
  localparam int NUM_ENGINES = 3;       // slice engines, 2 to 4
  localparam logic [7:0] REVISION = 8'h07;  // ID[7:0], set by tie cells
  localparam int STORE_AW = 8;          // row store word address
  localparam int BEAT_W = 15;           // beat count, 0 to 16384
  localparam int ROW_W = 9;             // rows per slice, 1 to 256
  localparam int NUM_CTX = 60;
  localparam int BYTES_W = 20;          // payload bytes of a row
  localparam int FULL_W = 24;           // buffer fullness in bits

  // STORE BUS OPERATIONS
  localparam logic [1:0] OP_WRITE = 2'd0;
  localparam logic [1:0] OP_READ = 2'd1;
  localparam logic [1:0] OP_DESC = 2'd2;

  // CONTEXT CLASSES
  localparam int CTX_CGF = 0;
  localparam int CTX_SIG = 2;
  localparam int CTX_GT1 = 50;
  localparam int CTX_GT2 = 58;

  // SIG contexts that no group can select, a bit an index: position 0 with c = 1 or 2, position 1 with c = 2
  localparam logic [63:0] CONTEXT_UNUSED = (64'd1 << (CTX_SIG + 1)) | (64'd1 << (CTX_SIG + 2)) | (64'd1 << (CTX_SIG + 5));

  // TOP AND UNITS
  localparam int SLICE_W = 2;
  localparam int QP_W = 6;
  localparam int SNAP_W = 5 * 16 + FULL_W;   // five counters and the fullness
  localparam int NUM_EVENTS = 4;              // order error, re-encode, still over, big row

  // settings as held on both sides of the crossing, fields as in the register map
  typedef struct packed {
    logic [2:0] slices;
    logic [8:0] rows;
    logic [14:0] beats;
    logic [23:0] row_time;
    logic [23:0] drain;
    logic [23:0] mark;
    logic [15:0] row_target;
    logic [5:0] qp_min;
    logic [5:0] qp_max;
    logic [23:0] slice_qp;
  } settings_t;

  localparam settings_t SETTINGS_RESET = '{
    slices: 3'd3,
    rows: 9'd16,
    beats: 15'd480,
    row_time: 24'd0,
    drain: 24'd0,
    mark: 24'hFFFFFF,
    row_target: 16'd1024,
    qp_min: 6'd0,
    qp_max: 6'd51,
    slice_qp: {4{6'd26}}
  };

  // store command bus
  typedef struct packed {
    logic valid;
    logic [1:0] engine;
    logic [1:0] op;
    logic src;
    logic [STORE_AW-1:0] addr;
    logic [127:0] data;
  } command_t;

  // rounded base-2 logarithm in sixths, L(x) of the rate controller, with L(0) = L(1)
  // Written as a one-hot select of the leading one so that no shifter sits in the path.
  function automatic logic [6:0] log_sixths(input logic [15:0] value);
    logic [15:0] higher;
    logic [1:0] below;
    logic [2:0] fraction;
    log_sixths = 7'd0;
    for (int i = 0; i < 16; i++) begin
      higher[i] = |(17'(value) & ~((17'd2 << i) - 17'd1));
    end
    for (int i = 1; i < 16; i++) begin
      below[1] = value[i - 1];
      below[0] = (i >= 2) ? value[(i >= 2) ? i - 2 : 0] : 1'b0;
      case (below)
        2'd0: fraction = 3'd0;
        2'd1: fraction = 3'd2;
        2'd2: fraction = 3'd4;
        default: fraction = 3'd5;
      endcase
      if (value[i] && !higher[i]) begin
        log_sixths = log_sixths | (7'(6 * i) + 7'(fraction));
      end
    end
  endfunction

  // register fields clipped to their ranges as the core uses them
  function automatic settings_t settings_clip(input settings_t raw);
    settings_clip = raw;
    if (raw.slices == 3'd0) begin
      settings_clip.slices = 3'd1;
    end else if (raw.slices > 3'(NUM_ENGINES)) begin
      settings_clip.slices = 3'(NUM_ENGINES);
    end
    if (raw.rows == 9'd0) begin
      settings_clip.rows = 9'd1;
    end else if (raw.rows > 9'd256) begin
      settings_clip.rows = 9'd256;
    end
    if (raw.beats == 15'd0 || raw.beats > 15'd16384) begin
      settings_clip.beats = 15'd16384;
    end
    if (raw.row_target == 16'd0) begin
      settings_clip.row_target = 16'd1;
    end
    if (raw.qp_min > 6'd51) begin
      settings_clip.qp_min = 6'd51;
    end
    if (raw.qp_max > 6'd51) begin
      settings_clip.qp_max = 6'd51;
    end
  endfunction

endpackage
