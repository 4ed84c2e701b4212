// ----------------------------------------------------------------------------
// lane_reference_pkg.sv  Lane selector and calibration reference
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

package lane_reference_pkg;

  localparam int     SUB_ADCS   = 10;
  localparam int     SLOTS      = 8;
  localparam int     BLOCK      = 32;
  localparam int     D_COMMIT   = 30;
  localparam int     PASS_WORDS = 24;
  localparam longint MAX28      =  (64'sd1 <<< 27) - 1;
  localparam longint MIN28      = -(64'sd1 <<< 27);
  localparam longint MAX26      =  (64'sd1 <<< 25) - 1;
  localparam longint MIN26      = -(64'sd1 <<< 25);

  // --------------------------------------------------------------------------
  // Arithmetic
  // --------------------------------------------------------------------------
  function automatic longint saturate(input longint value, input longint low, input longint high);
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  function automatic longint floor_div(input longint value, input longint divisor);
    longint quotient;
    quotient = value / divisor;
    if ((value % divisor != 0) && ((value < 0) != (divisor < 0)))
      quotient -= 1;
    return quotient;
  endfunction

  function automatic int applied_offset(input longint state);
    return int'(saturate((state + (64'sd1 <<< 18)) >>> 19, -256, 255));
  endfunction

  function automatic int applied_gain(input longint state);
    return int'(state >>> 20);
  endfunction

  function automatic int correct_sample(input int x, input int offset, input int trim);
    longint difference;
    longint product;
    longint y;
    difference = x - offset;
    product    = difference * trim;
    y          = difference + ((product + 512) >>> 10);
    return int'(saturate(y, -2048, 2047));
  endfunction

  function automatic int to_signed12(input logic [11:0] value);
    return int'($signed(value));
  endfunction

  function automatic longint to_signed28(input logic [31:0] value);
    return longint'($signed(value[27:0]));
  endfunction

  // --------------------------------------------------------------------------
  // Idle-channel selector
  // --------------------------------------------------------------------------
  class select_model;
    logic [30:0] lfsr;
    int          carry;
    int          previous [SLOTS];
    int          previous2_7;

    function new(input logic [2:0] lane_id);
      reseed(lane_id);
    endfunction

    function void reseed(input logic [2:0] lane_id);
      lfsr = {lane_id, 28'hACE15EE};
      restart();
    endfunction

    function void restart();
      carry       = 9;
      previous2_7 = 0;
      for (int k = 0; k < SLOTS; k++)
        previous[k] = k + 1;
    endfunction

    function logic [31:0] next_word();
      logic [31:0] word;
      logic        bit_s;
      int          released;
      int          index [SLOTS];
      for (int s = 0; s < SLOTS; s++) begin
        bit_s    = lfsr[30] ^ lfsr[27];
        lfsr     = {lfsr[29:0], bit_s};
        released = (s == 0) ? previous2_7 : previous[s-1];
        if (bit_s) begin
          index[s] = carry;
          carry    = released;
        end else begin
          index[s] = released;
        end
      end
      previous2_7 = previous[SLOTS-1];
      for (int s = 0; s < SLOTS; s++) begin
        previous[s]     = index[s];
        word[4*s +: 4]  = 4'(index[s]);
      end
      return word;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Calibration loops, one hypothesis of their timing
  // --------------------------------------------------------------------------
  typedef enum int {ACTION_NONE, ACTION_CAL_ON, ACTION_CAL_OFF} action_t;

  class calibration_model;
    // configuration
    int          obs_slots;
    int          step;
    int          skew_blocks;
    longint      skew_db;
    logic [3:0]  ctrl;

    // committed states and applied values
    longint      offset_state [SUB_ADCS];
    longint      gain_state   [SUB_ADCS];
    int          trim         [SUB_ADCS];
    int          offset_now   [SUB_ADCS];
    int          gain_now     [SUB_ADCS];
    int          offset_ring  [8][SUB_ADCS];
    int          gain_ring    [8][SUB_ADCS];
    int          trim_ring    [8][SUB_ADCS];

    // engine
    longint      skew_sum     [SUB_ADCS];
    int          skew_count;
    bit          pending;
    longint      pending_edge;
    longint      block_end_edge;
    longint      next_skew_sum [SUB_ADCS];
    int          next_skew_count;
    longint      next_offset  [SUB_ADCS];
    longint      next_gain    [SUB_ADCS];
    int          next_trim    [SUB_ADCS];
    bit          next_decision;
    int          commits;
    int          decisions;

    // estimators
    longint      error_sum     [SUB_ADCS];
    longint      magnitude_sum [SUB_ADCS];
    longint      before_sum    [SUB_ADCS];
    longint      after_sum     [SUB_ADCS];
    int          words;
    bit          last_valid;
    longint      last_edge;
    int          last_y7;
    int          last_j7;

    // scheduled action of this hypothesis
    action_t     action;
    longint      action_edge;
    logic [3:0]  action_ctrl;
    string       label;

    function new(input int obs);
      obs_slots = obs;
      reset_all();
    endfunction

    function void reset_all();
      step        = 16;
      skew_blocks = 16;
      skew_db     = 64'h1000;
      ctrl        = 4'hF;
      for (int j = 0; j < SUB_ADCS; j++) begin
        offset_state[j] = 0;
        gain_state[j]   = 0;
        trim[j]         = 128;
        skew_sum[j]     = 0;
      end
      skew_count = 0;
      commits    = 0;
      decisions  = 0;
      pending    = 0;
      last_valid = 0;
      last_edge  = -100;
      action     = ACTION_NONE;
      label      = "reset";
      refresh_applied();
      for (int r = 0; r < 8; r++)
        store_ring(r);
      clear_accumulators();
    endfunction

    function void clear_accumulators();
      for (int j = 0; j < SUB_ADCS; j++) begin
        error_sum[j]     = 0;
        magnitude_sum[j] = 0;
        before_sum[j]    = 0;
        after_sum[j]     = 0;
      end
      words = 0;
    endfunction

    function void refresh_applied();
      for (int j = 0; j < SUB_ADCS; j++) begin
        offset_now[j] = applied_offset(offset_state[j]);
        gain_now[j]   = applied_gain(gain_state[j]);
      end
    endfunction

    function void store_ring(input int r);
      for (int j = 0; j < SUB_ADCS; j++) begin
        offset_ring[r][j] = offset_now[j];
        gain_ring[r][j]   = gain_now[j];
        trim_ring[r][j]   = trim[j];
      end
    endfunction

    function calibration_model clone();
      calibration_model copy;
      copy = new(obs_slots);
      copy.step        = step;
      copy.skew_blocks = skew_blocks;
      copy.skew_db     = skew_db;
      copy.ctrl        = ctrl;
      copy.offset_state = offset_state;
      copy.gain_state   = gain_state;
      copy.trim         = trim;
      copy.offset_now   = offset_now;
      copy.gain_now     = gain_now;
      copy.offset_ring  = offset_ring;
      copy.gain_ring    = gain_ring;
      copy.trim_ring    = trim_ring;
      copy.skew_sum     = skew_sum;
      copy.skew_count   = skew_count;
      copy.pending      = pending;
      copy.pending_edge = pending_edge;
      copy.block_end_edge  = block_end_edge;
      copy.next_skew_sum   = next_skew_sum;
      copy.next_skew_count = next_skew_count;
      copy.next_offset  = next_offset;
      copy.next_gain    = next_gain;
      copy.next_trim    = next_trim;
      copy.next_decision = next_decision;
      copy.commits      = commits;
      copy.decisions    = decisions;
      copy.error_sum     = error_sum;
      copy.magnitude_sum = magnitude_sum;
      copy.before_sum    = before_sum;
      copy.after_sum     = after_sum;
      copy.words         = words;
      copy.last_valid    = last_valid;
      copy.last_edge     = last_edge;
      copy.last_y7       = last_y7;
      copy.last_j7       = last_j7;
      copy.action        = action;
      copy.action_edge   = action_edge;
      copy.action_ctrl   = action_ctrl;
      copy.label         = label;
      return copy;
    endfunction

    function bit same_as(input calibration_model other);
      if (ctrl != other.ctrl || pending != other.pending || words != other.words)
        return 0;
      if (skew_count != other.skew_count || action != other.action || commits != other.commits)
        return 0;
      if (pending && pending_edge != other.pending_edge)
        return 0;
      if (action != ACTION_NONE && action_edge != other.action_edge)
        return 0;
      for (int j = 0; j < SUB_ADCS; j++) begin
        if (offset_state[j] != other.offset_state[j] || gain_state[j] != other.gain_state[j])
          return 0;
        if (trim[j] != other.trim[j] || skew_sum[j] != other.skew_sum[j])
          return 0;
        if (error_sum[j] != other.error_sum[j] || magnitude_sum[j] != other.magnitude_sum[j])
          return 0;
        if (before_sum[j] != other.before_sum[j] || after_sum[j] != other.after_sum[j])
          return 0;
        if (pending && (next_offset[j] != other.next_offset[j] || next_gain[j] != other.next_gain[j]
                        || next_trim[j] != other.next_trim[j] || next_skew_sum[j] != other.next_skew_sum[j]))
          return 0;
      end
      return 1;
    endfunction

    // Engine pass over one block; the result, skew sums included, waits for
    // its commit edge and is lost with the pass.
    function void run_engine(input longint end_edge_number);
      int     shift;
      longint mean;
      longint total;
      int     interval;
      int     anchor;
      shift = 19 - step - $clog2(obs_slots);
      next_offset     = offset_state;
      next_gain       = gain_state;
      next_trim       = trim;
      next_skew_sum   = skew_sum;
      next_skew_count = skew_count;
      next_decision   = 0;
      if (ctrl[1]) begin
        total = 0;
        for (int j = 0; j < SUB_ADCS; j++) begin
          next_offset[j] = saturate(offset_state[j] + (error_sum[j] <<< shift), MIN28, MAX28);
          total += next_offset[j];
        end
        mean = floor_div(total, SUB_ADCS);
        for (int j = 0; j < SUB_ADCS; j++)
          next_offset[j] = saturate(next_offset[j] - mean, MIN28, MAX28);
      end
      if (ctrl[2]) begin
        total = 0;
        for (int j = 0; j < SUB_ADCS; j++) begin
          next_gain[j] = saturate(gain_state[j] - (magnitude_sum[j] <<< shift), MIN28, MAX28);
          total += next_gain[j];
        end
        mean = floor_div(total, SUB_ADCS);
        for (int j = 0; j < SUB_ADCS; j++)
          next_gain[j] = saturate(next_gain[j] - mean, MIN28, MAX28);
      end
      if (ctrl[3]) begin
        interval = (skew_blocks == 0) ? 1 : skew_blocks;
        for (int j = 0; j < SUB_ADCS; j++)
          next_skew_sum[j] = saturate(skew_sum[j] + before_sum[j] - after_sum[j], MIN26, MAX26);
        next_skew_count++;
        if (next_skew_count >= interval) begin
          for (int j = 0; j < SUB_ADCS; j++) begin
            if (next_skew_sum[j] > skew_db)
              next_trim[j] = (trim[j] > 0) ? trim[j] - 1 : 0;
            else if (next_skew_sum[j] < -skew_db)
              next_trim[j] = (trim[j] < 255) ? trim[j] + 1 : 255;
            next_skew_sum[j] = 0;
          end
          // decided trims anchored to mid-code by their mean, rounded half up
          total = 0;
          for (int j = 0; j < SUB_ADCS; j++)
            total += next_trim[j];
          anchor = int'(floor_div(total + 5, SUB_ADCS)) - 128;
          for (int j = 0; j < SUB_ADCS; j++)
            next_trim[j] = int'(saturate(next_trim[j] - anchor, 0, 255));
          next_skew_count = 0;
          next_decision   = 1;
        end
      end
      pending        = 1;
      block_end_edge = end_edge_number;
      pending_edge   = end_edge_number + D_COMMIT;
    endfunction

    function void abandon();
      pending = 0;
      clear_accumulators();
    endfunction

    function void take_action(input longint edge_number);
      if (action == ACTION_NONE || action_edge != edge_number)
        return;
      case (action)
        ACTION_CAL_ON:  begin
          ctrl = action_ctrl;
          abandon();
        end
        ACTION_CAL_OFF: begin
          ctrl[0] = 1'b0;
          abandon();
        end
        default: ;
      endcase
      action = ACTION_NONE;
    endfunction

    // Called once per lane edge before the word sampled at that edge is used.
    function void begin_edge(input longint edge_number);
      take_action(edge_number);
    endfunction

    // Called once per lane edge after the word has been accumulated.
    function void end_edge(input longint edge_number);
      if (pending && pending_edge == edge_number) begin
        offset_state = next_offset;
        gain_state   = next_gain;
        trim         = next_trim;
        skew_sum     = next_skew_sum;
        skew_count   = next_skew_count;
        pending      = 0;
        commits++;
        decisions += next_decision;
        refresh_applied();
      end
      store_ring(int'(edge_number % 8));
    endfunction

    function int offset_at(input longint edge_number, input int j);
      return offset_ring[int'(edge_number % 8)][j];
    endfunction

    function int gain_at(input longint edge_number, input int j);
      return gain_ring[int'(edge_number % 8)][j];
    endfunction

    function int trim_at(input longint edge_number, input int j);
      return trim_ring[int'(edge_number % 8)][j];
    endfunction

    // An invalid output word discards the partial block, and the pass in
    // flight if it is one of the PASS_WORDS words after the block's last one.
    function void gap(input longint edge_number);
      if (!ctrl[0])
        return;
      clear_accumulators();
      if (pending && edge_number > block_end_edge && edge_number <= block_end_edge + PASS_WORDS)
        pending = 0;
    endfunction

    // Estimators over one valid output word, shown after edge_number.
    function void accumulate(input longint edge_number, input int y [SLOTS], input int index [SLOTS]);
      longint total;
      longint magnitude;
      int     difference;
      bit     linked;
      linked = last_valid && (last_edge == edge_number - 1);
      if (ctrl[0]) begin
        total     = 0;
        magnitude = 0;
        for (int s = 0; s < obs_slots; s++) begin
          total     += y[s];
          magnitude += (y[s] < 0) ? -y[s] : y[s];
        end
        for (int s = 0; s < obs_slots; s++) begin
          error_sum[index[s]]     += obs_slots * y[s] - total;
          magnitude_sum[index[s]] += obs_slots * ((y[s] < 0) ? -y[s] : y[s]) - magnitude;
        end
        for (int s = 0; s < SLOTS; s++) begin
          if (s == 0 && !linked)
            continue;
          difference = (s == 0) ? y[0] - last_y7 : y[s] - y[s-1];
          if (difference < 0)
            difference = -difference;
          if (s < obs_slots)
            before_sum[index[s]] += difference;
          if (s == 0 && obs_slots == SLOTS)
            after_sum[last_j7] += difference;
          else if (s > 0 && s - 1 < obs_slots)
            after_sum[index[s-1]] += difference;
        end
        words++;
        if (words == BLOCK) begin
          run_engine(edge_number);
          clear_accumulators();
        end
      end
      last_valid = 1;
      last_edge  = edge_number;
      last_y7    = y[SLOTS-1];
      last_j7    = index[SLOTS-1];
    endfunction
  endclass

endpackage
