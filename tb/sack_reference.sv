// -----------------------------------------------------------------------------
// sack_reference.sv : behavioural reference model of the scoreboard
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

package sack_reference;

  // ===========================================================================
  // Types
  // ===========================================================================

  // Bitmap banks of 64 segments, 16 unless SACK_BANKS gives 12 for sack_768
`ifdef SACK_BANKS
  localparam int BANKS       = `SACK_BANKS;
`else
  localparam int BANKS       = 16;
`endif
  localparam int CONNECTIONS = 128;
  localparam int WINDOW      = 64 * BANKS;
  localparam int BLOCKS      = 4;

  // Received segments are kept by the low ten bits of their index. Only the
  // positions from A up to the top are meaningful, the others are cleared as
  // the window moves over them. The window never spans more than 1,024.
  typedef struct {
    bit [31:0]   ack;
    bit [1023:0] received;
    int          count;
    bit [31:0]   left  [BLOCKS];
    bit [31:0]   right [BLOCKS];
    bit [31:0]   counter [4];
  } conn_state_t;

  typedef struct {
    bit [6:0]  conn;
    bit [31:0] first;
    bit [6:0]  length;
  } range_t;

  function automatic range_t unpack_range(bit [63:0] data);
    /* verilator no_inline_task */
    range_t r;
    r.first  = data[31:0];
    r.length = data[38:32];
    r.conn   = data[45:39];
    return r;
  endfunction

  function automatic bit [63:0] pack_range(bit [6:0] conn, bit [31:0] first, bit [6:0] length,
                                          bit [17:0] spare = '0);
    /* verilator no_inline_task */
    return {spare, conn, length, first};
  endfunction

  function automatic bit malformed(bit [6:0] length);
    /* verilator no_inline_task */
    return length == 0 || length > 64;
  endfunction

  // ===========================================================================
  // Connection state
  // ===========================================================================

  function automatic conn_state_t swept();
    /* verilator no_inline_task */
    conn_state_t st;
    st.ack      = '0;
    st.received = '0;
    st.count    = 0;
    for (int i = 0; i < BLOCKS; i++) begin
      st.left[i]  = '0;
      st.right[i] = '0;
    end
    for (int i = 0; i < 4; i++) st.counter[i] = '0;
    return st;
  endfunction

  function automatic conn_state_t initialise(bit [31:0] base);
    /* verilator no_inline_task */
    conn_state_t next = swept();
    next.ack = base;
    return next;
  endfunction

  function automatic bit [31:0] window_top(bit [31:0] ack);
    /* verilator no_inline_task */
    return {ack[31:6], 6'd0} + 32'(WINDOW);
  endfunction

  // Position of x above a reference point, modulo 2^32
  function automatic bit [31:0] above(bit [31:0] x, bit [31:0] ref_point);
    /* verilator no_inline_task */
    return x - ref_point;
  endfunction

  function automatic bit lies_above(bit [31:0] left, bit [31:0] ack);
    /* verilator no_inline_task */
    bit [31:0] d = left - ack;
    return d != 0 && d[31] == 1'b0;
  endfunction

  // ===========================================================================
  // ACK layout
  // ===========================================================================

  function automatic bit [319:0] pack_ack(bit [6:0] conn, conn_state_t st);
    /* verilator no_inline_task */
    bit [319:0] a = '0;
    a[6:0]   = conn;
    a[10:8]  = 3'(st.count);
    a[47:16] = st.ack;
    for (int i = 0; i < BLOCKS; i++) begin
      if (i < st.count) begin
        a[64 + 64*i +: 32] = st.left[i];
        a[96 + 64*i +: 32] = st.right[i];
      end
    end
    return a;
  endfunction

  function automatic string ack_text(bit [319:0] a);
    /* verilator no_inline_task */
    string s;
    s = $sformatf("conn %0d ack %0d count %0d", a[6:0], a[47:16], a[10:8]);
    for (int i = 0; i < BLOCKS; i++)
      if (a[64 + 64*i +: 64] != 0)
        s = {s, $sformatf(" [%0d,%0d)", a[64 + 64*i +: 32], a[96 + 64*i +: 32])};
    if (a[7])      s = {s, " dsack"};
    if (a[15:11])  s = {s, $sformatf(" res15_11=%h", a[15:11])};
    if (a[63:48])  s = {s, $sformatf(" res63_48=%h", a[63:48])};
    return s;
  endfunction

  // First field of two ACKs that differ, empty when equal
  function automatic string ack_difference(bit [319:0] got, bit [319:0] want);
    /* verilator no_inline_task */
    if (got[6:0]   != want[6:0])   return $sformatf("conn %0d, expected %0d", got[6:0], want[6:0]);
    if (got[7]     != want[7])     return $sformatf("dsack %0d, expected %0d", got[7], want[7]);
    if (got[10:8]  != want[10:8])  return $sformatf("count %0d, expected %0d", got[10:8], want[10:8]);
    if (got[15:11] != want[15:11]) return $sformatf("reserved [15:11] %h, expected 0", got[15:11]);
    if (got[47:16] != want[47:16]) return $sformatf("ack %0d, expected %0d", got[47:16], want[47:16]);
    if (got[63:48] != want[63:48]) return $sformatf("reserved [63:48] %h, expected 0", got[63:48]);
    for (int i = 0; i < BLOCKS; i++) begin
      if (got[64 + 64*i +: 32] != want[64 + 64*i +: 32])
        return $sformatf("left%0d %0d, expected %0d", i, got[64 + 64*i +: 32], want[64 + 64*i +: 32]);
      if (got[96 + 64*i +: 32] != want[96 + 64*i +: 32])
        return $sformatf("right%0d %0d, expected %0d", i, got[96 + 64*i +: 32], want[96 + 64*i +: 32]);
    end
    return "";
  endfunction

  // ===========================================================================
  // Processing a range
  // ===========================================================================

  function automatic conn_state_t process(conn_state_t st, bit [63:0] data, output bit [319:0] ack);
    /* verilator no_inline_task */
    range_t      r = unpack_range(data);
    conn_state_t next = st;
    bit [31:0]   top = window_top(st.ack);
    bit [31:0]   span = top - st.ack;
    bit [31:0]   new_ack;
    bit [31:0]   new_top;
    bit [31:0]   accepted_first;
    bit [31:0]   accepted_last;
    bit          any_accepted = 0;
    bit [31:0]   left, right;
    bit [31:0]   old_left [BLOCKS];
    bit [31:0]   old_right [BLOCKS];
    int          old_count;

    next.counter[0]++;

    if (malformed(r.length)) begin
      next.counter[3]++;
      ack = pack_ack(r.conn, next);
      return next;
    end

    // classify and mark
    for (int i = 0; i < r.length; i++) begin
      bit [31:0] s = r.first + i;
      bit [31:0] d = s - st.ack;
      if (d[31])
        next.counter[1]++;
      else if (d >= span)
        next.counter[2]++;
      else begin
        next.received[s[9:0]] = 1'b1;
        if (!any_accepted) accepted_first = s;
        accepted_last = s;
        any_accepted  = 1;
      end
    end

    // new acknowledgment
    new_ack = st.ack;
    while (new_ack != top && next.received[new_ack[9:0]]) new_ack++;

    // window move
    new_top = window_top(new_ack);
    for (bit [31:0] s = top; s != new_top; s++) next.received[s[9:0]] = 1'b0;
    next.ack = new_ack;

    // SACK list
    old_count = st.count;
    old_left  = st.left;
    old_right = st.right;
    next.count = 0;
    for (int i = 0; i < BLOCKS; i++) begin
      next.left[i]  = '0;
      next.right[i] = '0;
    end

    if (any_accepted && lies_above(accepted_first, new_ack)) begin
      left = accepted_first;
      while (left - 1 != new_ack && next.received[(left - 32'd1) & 32'h3ff]) left--;
      right = accepted_last + 1;
      while (right != top && next.received[right[9:0]]) right++;
      next.left[0]  = left;
      next.right[0] = right;
      next.count    = 1;
      for (int i = 0; i < old_count; i++) begin
        bit contained = above(old_left[i], new_ack) >= above(left, new_ack) &&
                     above(old_right[i], new_ack) <= above(right, new_ack);
        if (lies_above(old_left[i], new_ack) && !contained && next.count < BLOCKS) begin
          next.left[next.count]  = old_left[i];
          next.right[next.count] = old_right[i];
          next.count++;
        end
      end
    end else begin
      for (int i = 0; i < old_count; i++) begin
        if (lies_above(old_left[i], new_ack)) begin
          next.left[next.count]  = old_left[i];
          next.right[next.count] = old_right[i];
          next.count++;
        end
      end
    end

    ack = pack_ack(r.conn, next);
    return next;
  endfunction

  // Duplicate, beyond-window and accepted segment counts of a range
  function automatic void classify(conn_state_t st, bit [63:0] data,
                                   output int duplicate, output int beyond, output int accepted);
    /* verilator no_inline_task */
    range_t    r = unpack_range(data);
    bit [31:0] span = window_top(st.ack) - st.ack;
    duplicate = 0;
    beyond    = 0;
    accepted  = 0;
    if (malformed(r.length)) return;
    for (int i = 0; i < r.length; i++) begin
      bit [31:0] d = r.first + i - st.ack;
      if (d[31])           duplicate++;
      else if (d >= span)  beyond++;
      else                 accepted++;
    end
  endfunction

  function automatic bit same_state(conn_state_t x, conn_state_t y);
    /* verilator no_inline_task */
    if (x.ack != y.ack || x.count != y.count) return 0;
    for (int i = 0; i < 4; i++) if (x.counter[i] != y.counter[i]) return 0;
    for (int i = 0; i < BLOCKS; i++)
      if (i < x.count && (x.left[i] != y.left[i] || x.right[i] != y.right[i])) return 0;
    for (bit [31:0] s = x.ack; s != window_top(x.ack); s++)
      if (x.received[s[9:0]] != y.received[s[9:0]]) return 0;
    return 1;
  endfunction

endpackage
