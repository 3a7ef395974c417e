// Shared widths and encodings
package eqm_pkg;

  // Sizes
  localparam int SLICES = 8;
  localparam int CQ_BITS = 9;
  localparam int EQ_BITS = 7;
  localparam int VECTOR_BITS = 8;
  localparam int SLOT_BITS = 6;

  // Event types
  localparam logic [2:0] EVENT_COUNT = 3'd0;
  localparam logic [2:0] EVENT_SOLICITED = 3'd1;
  localparam logic [2:0] EVENT_ERROR = 3'd2;
  localparam logic [2:0] EVENT_TIMER = 3'd3;
  localparam logic [2:0] EVENT_ARM = 3'd4;

  // Arm states
  localparam logic [1:0] ARM_OFF = 2'd0;
  localparam logic [1:0] ARM_ANY = 2'd1;
  localparam logic [1:0] ARM_SOLICITED = 2'd2;

  // CQ context word
  typedef struct packed {
    logic [8:0] reserved;
    logic [6:0] eq;
    logic [15:0] producer;
    logic [7:0] pending;
    logic [7:0] threshold;
    logic [5:0] period;
    logic [5:0] deadline;
    logic timer_set;
    logic [1:0] arm;
    logic enable;
  } cq_context_t;

  // Completion record bits that the slice reads
  localparam int RECORD_SOLICITED = 12;
  localparam int RECORD_ERROR = 13;

  // Arm entry on the slice's arm port
  typedef struct packed {
    logic [15:0] consumer;
    logic solicited;
    logic [8:0] cq;
  } arm_entry_t;

  // Event entry on the slice's event port
  typedef struct packed {
    logic [15:0] producer;
    logic [6:0] eq;
    logic [2:0] kind;
    logic [8:0] cq;
  } event_entry_t;

  localparam int ARM_ENTRY_BITS = $bits(arm_entry_t);
  localparam int EVENT_ENTRY_BITS = $bits(event_entry_t);

  // Ring frame word 0
  localparam int RING_WORDS = 6;
  localparam logic [3:0] TARGET_EQ_CONTEXT = 4'd8;
  localparam logic [3:0] TARGET_MSIX = 4'd9;
  localparam logic [3:0] TARGET_REGISTERS = 4'd10;
  localparam logic [1:0] TABLE_CQ_CONTEXT = 2'd0;
  localparam logic [1:0] TABLE_TIMER = 2'd1;

  typedef struct packed {
    logic [3:0] target;
    logic [1:0] table_select;
    logic write;
    logic done;
    logic [7:0] tag;
  } ring_header_t;

  // EQ control word
  typedef struct packed {
    logic [33:0] reserved;
    logic enable;
    logic [7:0] vector;
    logic phase;
    logic [3:0] log_size;
    logic [15:0] producer;
  } eq_control_t;

  // MSI-X table word
  typedef struct packed {
    logic [46:0] reserved;
    logic mask;
    logic [15:0] window;
  } msix_entry_t;

endpackage
