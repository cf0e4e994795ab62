package atc_pkg;

  localparam int ENGINES = 4;
  localparam int WAYS = 4;
  localparam int SET_W = 8;
  localparam int SLOT_W = 8;
  localparam int ENTRY_W = 6;
  localparam int FRAME_W = 44;
  localparam int REQUEST_W = 112;
  localparam int XLT_W = 104;
  localparam int FAULT_W = 28;
  localparam int STREAM_W = 128;

  typedef enum logic [1:0] {
    OP_ENGINE,
    OP_FILL,
    OP_REPLAY,
    OP_CLEAR
  } op_kind_t;

  typedef enum logic [2:0] {
    ENTRY_FREE,
    ENTRY_SEND,
    ENTRY_WAIT,
    ENTRY_FILL,
    ENTRY_REPLAY
  } entry_state_t;

  typedef enum logic [1:0] {
    REPLAY_SEND,
    REPLAY_FAULT,
    REPLAY_UPGRADE
  } replay_action_t;

  typedef enum logic [1:0] {
    WAIT_FAULT,
    WAIT_SLOT,
    WAIT_ENTRY
  } wait_reason_t;

  localparam logic [1:0] ACCESS_WRITE = 2'd1;
  localparam logic [1:0] ACCESS_EXECUTE = 2'd2;
  localparam logic [1:0] ACCESS_ATOMIC = 2'd3;

  localparam logic [3:0] CAUSE_NONCANONICAL = 4'd1;
  localparam logic [3:0] CAUSE_DENIED = 4'd2;
  localparam logic [3:0] CAUSE_UNTRANSLATED = 4'd3;
  localparam logic [3:0] CAUSE_UNSUPPORTED = 4'd4;
  localparam logic [3:0] CAUSE_ABORTED = 4'd5;
  localparam logic [3:0] CAUSE_ERROR = 4'd6;

  localparam logic [2:0] STATUS_UNSUPPORTED = 3'd1;
  localparam logic [2:0] STATUS_ABORT = 3'd4;

  // engine words
  typedef struct packed {
    logic [23:0] tag;
    logic [1:0]  access;
    logic        priv;
    logic        pasid_valid;
    logic [19:0] pasid;
    logic [63:0] va;
  } request_t;

  typedef struct packed {
    logic [23:0] tag;
    logic [1:0]  access;
    logic        priv;
    logic        pasid_valid;
    logic [19:0] pasid;
    logic [55:0] pa;
  } translated_t;

  typedef struct packed {
    logic [3:0]  cause;
    logic [23:0] tag;
  } fault_t;

  // translation key of a tag word and a tracker entry
  typedef struct packed {
    logic        pasid_valid;
    logic [19:0] pasid;
    logic        priv;
    logic [44:0] page;
  } key_t;

  // memory words
  typedef struct packed {
    logic [2:0]  zero;
    logic        parity;
    logic [36:0] page_high;
    logic [19:0] pasid;
    logic        priv;
    logic        pasid_valid;
    logic        valid;
  } tag_word_t;

  typedef struct packed {
    logic [13:0] zero;
    logic        parity;
    logic        u;
    logic        priv;
    logic        x;
    logic        w;
    logic        r;
    logic [43:0] frame;
  } data_word_t;

  typedef struct packed {
    logic [4:0]  zero;
    logic        parity;
    logic [7:0]  next;
    logic [1:0]  engine;
    request_t    request;
  } park_word_t;

  // completion result kept in a tracker entry
  typedef struct packed {
    logic [43:0] ta;
    logic        s;
    logic        r;
    logic        w;
    logic        x;
    logic        priv;
    logic        u;
    logic [2:0]  status;
  } result_t;

  // endpoint records
  typedef struct packed {
    logic [43:0] reserved;
    logic [51:0] vpn;
    logic        execute;
    logic        write;
    logic        priv;
    logic        pasid_valid;
    logic [19:0] pasid;
    logic [7:0]  tag;
  } treq_t;

  typedef struct packed {
    logic [51:0] reserved_high;
    logic [43:0] ta;
    logic [13:0] reserved_mid;
    logic        s;
    logic        u;
    logic        priv;
    logic        x;
    logic        w;
    logic        r;
    logic        reserved_low;
    logic [2:0]  status;
    logic [7:0]  tag;
  } tcpl_t;

  typedef struct packed {
    logic [43:0] reserved_high;
    logic [51:0] vpn;
    logic        reserved_mid;
    logic        s;
    logic        global_flag;
    logic        pasid_valid;
    logic [19:0] pasid;
    logic [2:0]  reserved_low;
    logic [4:0]  itag;
  } inv_t;

  // the key leaves out the tag and access type
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic key_t request_key(request_t request);
    return '{pasid_valid: request.pasid_valid,
             pasid: request.pasid,
             priv: request.priv,
             page: request.va[56:12]};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic needs_read(logic [1:0] access);
    return access != ACCESS_WRITE;
  endfunction

  function automatic logic needs_write(logic [1:0] access);
    return (access == ACCESS_WRITE) | (access == ACCESS_ATOMIC);
  endfunction

  function automatic logic needs_execute(logic [1:0] access);
    return access == ACCESS_EXECUTE;
  endfunction

  // bit i of the offset mask is set when S is set and every address bit
  // from 12 to the one below i is one
  function automatic logic [43:0] frame_mask(logic [43:0] address, logic s);
    logic [43:0] mask;
    mask[0] = s;
    for (int bit_index = 1; bit_index < 44; bit_index++)
      mask[bit_index] = mask[bit_index - 1] & address[bit_index - 1];
    return mask;
  endfunction

  function automatic logic [51:0] range_mask(logic [51:0] address, logic s);
    logic [51:0] mask;
    mask[0] = s;
    for (int bit_index = 1; bit_index < 52; bit_index++)
      mask[bit_index] = mask[bit_index - 1] & address[bit_index - 1];
    return mask;
  endfunction

  // 4 KiB frame of a completion, with the offset bits of a large page
  // taken from the virtual address
  function automatic logic [43:0] decode_frame(logic [43:0] ta, logic s, logic [43:0] va);
    logic [43:0] mask;
    mask = frame_mask(ta, s);
    return (mask & va) | (~mask & ta);
  endfunction

  function automatic logic [51:0] sign_extend_page(logic [44:0] page);
    return {{7{page[44]}}, page};
  endfunction

endpackage
