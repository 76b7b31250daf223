// ============================================================================
// lane_pkg.sv : parse lane internal records
// ============================================================================

package lane_pkg;

  import csv_pkg::*;

  // ---------------------------------------------------------------- field states
  typedef enum logic [1:0] {
    FS_START  = 2'd0,
    FS_PLAIN  = 2'd1,
    FS_QUOTED = 2'd2,
    FS_CLOSED = 2'd3
  } field_state_t;

  // ---------------------------------------------------------------- fetched group
  // Four bytes of one command with their valid mask. A command ends with a
  // marker entry that holds no bytes.
  typedef struct packed {
    logic [31:0] bytes;
    logic [3:0]  valid;
    logic [3:0]  is_quote;     // valid byte classes
    logic [3:0]  is_comma;
    logic [3:0]  is_lf;
    logic [3:0]  is_cr;
    logic        start;        // first entry of a command
    logic        marker;       // end of the command
    logic [1:0]  slot;
    head_mode_t  head;
    logic        q_start;
    logic [8:0]  column;
    logic        first;
    logic        last;
    logic [15:0] seq;
  } fetch_entry_t;

  // ---------------------------------------------------------------- classified group
  typedef struct packed {
    logic [31:0] bytes;
    logic [3:0]  quote;        // quote character
    logic [3:0]  other;        // any other kept candidate
    logic [3:0]  comma;        // structural comma
    logic [3:0]  lf;           // structural line feed
    logic        parity;       // marker: quote parity at the end
    logic        start;
    logic        marker;
    logic [1:0]  slot;
    head_mode_t  head;
    logic [8:0]  column;
    logic        first;
    logic        last;
    logic [15:0] seq;
  } class_group_t;

  // ---------------------------------------------------------------- tokenized group
  // Field ends sit at byte positions 0 to 3, and position 4 is the end of
  // file field of a last chunk's marker.
  typedef struct packed {
    logic [31:0]     bytes;
    logic [3:0]      keep;
    logic [4:0]      ends;         // a field ends here
    logic [4:0]      row_end;      // and its row with it
    logic [4:0][8:0] column;
    logic [4:0]      malformed;
    logic [4:0]      closed;       // ended as a closed quoted field
    logic [4:0]      long_field;   // skipped head field
    logic            marker;
    logic [1:0]      slot;
    logic            first;
    logic            last;
    logic [15:0]     seq;
  } token_group_t;

  // ---------------------------------------------------------------- projected group
  // A tokenized group after the projection lookups, cut into byte runs: the
  // open field before the first delimiter (lead), the new open field after
  // the last one (rest) and the run ending at each delimiter. An event at
  // position 0 to 2 can take the empty projected field after it as its
  // partner, and the partner then leaves the events.
  typedef struct packed {
    logic [4:0]       ends;
    logic [4:0]       row_end;
    logic [4:0][7:0]  column;
    logic [4:0]       malformed;
    logic [4:0]       closed;
    logic [4:0]       long_field;
    logic [4:0]       projected;
    logic [4:0]       extra;
    logic [5:0]       events;
    logic [31:0]      lead;
    logic [2:0]       lead_count;
    logic [31:0]      rest;
    logic [2:0]       rest_count;
    logic [3:0][15:0] run;
    logic [3:0][1:0]  run_count;
    logic [3:0]       first_delim;
    logic [2:0][3:0]  partner;      // one-hot position of the partner
    logic [1:0]       slot;
    logic             bare;         // the slot projects no column
    logic             first;
    logic             last;
    logic [15:0]      seq;
  } staged_group_t;

  // ---------------------------------------------------------------- compaction item
  // Part of a group with at most one event. Byte runs are already compacted.
  typedef struct packed {
    logic [31:0] lead;         // open field bytes before the first delimiter
    logic [2:0]  lead_count;
    logic [31:0] inner;        // event field that starts inside the item
    logic [2:0]  inner_count;
    logic [31:0] rest;         // new open field after the last delimiter
    logic [2:0]  rest_count;
    logic        has_delim;
    logic        from_open;    // event field is the open field
    logic        field;        // projected field ends
    logic        row_end;
    logic        chunk_end;
    logic        malformed;
    logic        closed;
    logic        long_field;
    logic        extra;
    logic        second;       // empty projected field after the event
    logic        second_row_end;
    logic        second_malformed;
    logic        second_closed;
    logic        second_extra;
    logic        bare;
    logic        first;
    logic        last;
    logic [15:0] seq;
  } item_t;

  // ---------------------------------------------------------------- lane event
  // The second result is the scalar result of an empty field, so it needs
  // no caster. The pairing decisions are taken in event order ahead of the
  // dispatch, for the queue word that the result stage will hold.
  typedef struct packed {
    logic [255:0] bytes;
    logic [5:0]   length;
    null_reason_t reason;      // known null, or NR_VALID
    col_type_t    col_type;
    logic [4:0]   scale;
    logic [4:0]   rank;
    logic         field;
    logic         row_end;
    logic         chunk_end;
    logic         extra;
    logic         second;
    null_reason_t second_reason;
    logic [4:0]   second_rank;
    logic         second_row_end;
    logic         second_extra;
    logic         joins;        // the first word joins the held word
    logic         merge;       // the second result closes the first one's pair
    logic         split;       // the second result takes a cycle of its own
    logic         open_first;  // the held word can take more after the first result
    logic         open_last;   // and after the event
    logic [1:0]   words_m1;    // dispatch cycles of the event, minus one
    logic         first;
    logic         last;
    logic [15:0]  seq;
  } lane_event_t;

endpackage
