// Event processor types
package ep_pkg;

  localparam int LANES = 16;
  localparam int LANE_GROUPS = 4;
  localparam int BANKS = 8;
  localparam int WINDOW = 7;
  localparam int STATUS_WORDS = 7;

  // output word kinds
  localparam logic [1:0] KIND_PEAK = 2'd0;
  localparam logic [1:0] KIND_SPECTRUM = 2'd1;
  localparam logic [1:0] KIND_RESPONSE = 2'd2;
  localparam logic [1:0] KIND_STATUS = 2'd3;

  // per-extraction settings, taken at each marker
  typedef struct packed {
    logic [4:0]  delay;
    logic [11:0] gain;
    logic [3:0]  prewindow;
    logic [15:0] threshold;
  } ext_settings_t;

  // accumulation settings, taken at the marker that starts an accumulation
  typedef struct packed {
    logic        spectrum;
    logic [2:0]  width_log2;
    logic [15:0] extractions;
  } acc_settings_t;

  // one word leaving detection
  typedef struct packed {
    logic        marker;
    logic        in_extraction;
    logic [15:0] extraction;
    logic [15:0] word_index;
    logic        index_overrun;
    logic [4:0]  stamp;
  } word_tag_t;

  // one lane leaving detection; window[0] is c[n-3], window[6] is c[n+3]
  typedef struct packed {
    logic                    apex;
    logic [WINDOW-1:0][15:0] window;
    logic signed [24:0]      numerator;
    logic [17:0]             denominator;
    logic                    fraction_negative;
  } lane_apex_t;

  // counter increments of one cycle
  typedef struct packed {
    logic [BANKS-1:0][3:0] queue_overflow;
    logic [3:0]            dropped_apex;
    logic [3:0]            peak_drop;
    logic                  skipped;
    logic                  output_drop;
  } count_inc_t;

  // output stream word on the core side
  typedef struct packed {
    logic [63:0] data;
    logic [1:0]  kind;
    logic        last;
  } out_word_t;

  // accumulation state for the STATE register
  typedef struct packed {
    logic        accumulating;
    logic        readout;
    logic        clearing;
    logic [15:0] count;
  } acc_state_t;

  // what the event path does with one word's apexes
  typedef struct packed {
    logic       peak;
    logic       spectrum;
    logic [2:0] width_log2;
  } word_decision_t;

  // an apex after compaction
  typedef struct packed {
    logic                    valid;
    logic [3:0]              lane;
    logic [WINDOW-1:0][15:0] window;
    logic signed [24:0]      numerator;
    logic [17:0]             denominator;
    logic                    fraction_negative;
  } slot_event_t;

  // spectrum event from a slot
  typedef struct packed {
    logic               valid;
    logic [2:0]         bank;
    logic [9:0]         address;
    logic signed [19:0] area;
    logic [4:0]         stamp;
  } bin_event_t;

  // peak event from a slot
  typedef struct packed {
    logic               valid;
    logic [27:0]        position;
    logic signed [19:0] area;
    logic [15:0]        extraction;
    logic [4:0]         stamp;
  } peak_event_t;

endpackage
