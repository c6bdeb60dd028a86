package dce_model_pkg;

  import dce_pkg::*;

  localparam int SLICE_STAGES = 7;
  localparam int TOP_STAGES = 2;
  localparam int CHIP_STAGES = TOP_STAGES + SLICE_STAGES;

  typedef struct {
    bit valid;
    bit start;
    bit [ROW_BITS-1:0] row;
    bit [SLOT_BITS-1:0] pixels;
    int tag;
  } slot_input_t;

  // tag is the stripe-pin cycle of the slot; a lag is tag - source tag - shift
  typedef struct {
    bit valid;
    bit [ROW_BITS-1:0] row;
    bit [SLOT_BITS-1:0] pixels;
    int dead;
    int repaired;
    bit error;
    int tag;
    int repaired_new;
    int repaired_carried;
    int lag_new_max;
    int lag_carried_max;
  } slot_output_t;

  class dce_slice_model;

    bit [63:0] mask_map [256];
    bit [63:0] field_map [256];

    bit [PIXEL_BITS-1:0] ring [RING_SLOTS][COLUMNS];
    int ring_written [RING_SLOTS];
    int ring_tag [RING_SLOTS];

    int slot;
    int slot_index;
    int elapsed;
    bit after_reset;

    bit carry_valid [COLUMNS];
    bit [PIXEL_BITS-1:0] carry_pixel [COLUMNS];
    int carry_tag [COLUMNS];
    int carry_shift [COLUMNS];
    bit previous_valid;
    bit [ROW_BITS-1:0] previous_spare;

    slot_output_t pipeline [$];

    int model_errors;

    function new();
      for (int r = 0; r < 256; r++) begin
        mask_map[r] = '0;
        field_map[r] = '0;
      end
      for (int p = 0; p < RING_SLOTS; p++) begin
        ring_written[p] = -1;
        ring_tag[p] = 0;
        for (int c = 0; c < COLUMNS; c++)
          ring[p][c] = '0;
      end
      slot_index = 0;
      model_errors = 0;
      reset();
    endfunction

    static function slot_output_t idle_output();
      slot_output_t result;
      result.valid = 0;
      result.row = '0;
      result.pixels = '0;
      result.dead = 0;
      result.repaired = 0;
      result.error = 0;
      result.tag = 0;
      result.repaired_new = 0;
      result.repaired_carried = 0;
      result.lag_new_max = 0;
      result.lag_carried_max = 0;
      return result;
    endfunction

    // slot counter, elapsed count, carry register and pipeline valids
    function void reset();
      slot = 0;
      elapsed = 0;
      after_reset = 1;
      for (int c = 0; c < COLUMNS; c++) begin
        carry_valid[c] = 0;
        carry_pixel[c] = '0;
        carry_tag[c] = 0;
        carry_shift[c] = 0;
      end
      previous_valid = 0;
      previous_spare = '0;
      pipeline.delete();
      for (int i = 0; i < SLICE_STAGES; i++)
        pipeline.push_back(idle_output());
    endfunction

    function void write_map(bit word, bit [7:0] address, bit [63:0] data);
      if (word)
        field_map[address] = data;
      else
        mask_map[address] = data;
    endfunction

    function bit [63:0] read_map(bit word, bit [7:0] address);
      return word ? field_map[address] : mask_map[address];
    endfunction

    static function bit entry_error(bit [63:0] mask, bit [63:0] field);
      bit [SHIFT_BITS-1:0] shift;
      shift = field[FIELD_SHIFT_LSB +: SHIFT_BITS];
      return (^{mask, field}) != 1'b0
          || shift[0]
          || shift > SHIFT_MAX
          || field[FIELD_PARITY-1:FIELD_RESERVED_LSB] != '0;
    endfunction

    // nearest usable column within the clipped window, lower column on a tie
    static function int nearest(bit usable [COLUMNS], int column);
      for (int distance = 0; distance <= W; distance++) begin
        if (column - distance >= 0 && usable[column - distance])
          return column - distance;
        if (column + distance <= COLUMNS - 1 && usable[column + distance])
          return column + distance;
      end
      return -1;
    endfunction

    // one slot at the slice input port, returns what its output slot carries
    function slot_output_t evaluate(slot_input_t in, bit repair_enable);
      slot_output_t result;
      bit [PIXEL_BITS-1:0] pixel [COLUMNS];
      bit [PIXEL_BITS-1:0] dead_pixel [COLUMNS];
      bit [PIXEL_BITS-1:0] own [COLUMNS];
      bit [PIXEL_BITS-1:0] source [COLUMNS];
      int source_tag;
      bit usable [COLUMNS];
      int near [COLUMNS];
      bit granted [COLUMNS];
      bit [PIXEL_BITS-1:0] granted_pixel [COLUMNS];
      bit next_carry_valid [COLUMNS];
      bit [PIXEL_BITS-1:0] next_carry_pixel [COLUMNS];
      bit [63:0] mask;
      bit [63:0] field;
      int shift;
      bit [ROW_BITS-1:0] spare;
      bit error;
      bit active;
      bit accept;
      int position;
      int read_position;

      result = idle_output();

      // elapsed count
      if (in.start || after_reset)
        elapsed = 0;
      else if (elapsed < RING_SLOTS)
        elapsed = elapsed + 1;
      after_reset = 0;
      position = slot % RING_SLOTS;

      // entry decode
      for (int c = 0; c < COLUMNS; c++)
        pixel[c] = in.valid ? in.pixels[PIXEL_BITS*c +: PIXEL_BITS] : '0;
      mask = mask_map[in.row];
      field = field_map[in.row];
      shift = int'(field[FIELD_SHIFT_LSB +: SHIFT_BITS]);
      spare = field[FIELD_SPARE_LSB +: ROW_BITS];
      error = in.valid && repair_enable && entry_error(mask, field);
      active = in.valid && repair_enable && !error;

      // own and dead pixels
      for (int c = 0; c < COLUMNS; c++) begin
        dead_pixel[c] = (active && mask[c] && pixel[c] != 0) ? pixel[c] : '0;
        own[c] = (active && mask[c]) ? '0 : pixel[c];
        if (dead_pixel[c] != 0)
          result.dead++;
      end

      // sources are read before the slot's own write, so T = 512 sees the old word
      for (int c = 0; c < COLUMNS; c++)
        source[c] = '0;
      source_tag = 0;
      if (active && shift != 0 && shift <= elapsed) begin
        read_position = (slot - shift + 2 * RING_SLOTS) % RING_SLOTS;
        if (ring_written[read_position] != slot_index - shift) begin
          $display("BENCH FAIL model: ring position %0d read for slot %0d holds slot %0d, expected %0d",
                   read_position, slot_index, ring_written[read_position], slot_index - shift);
          model_errors++;
        end
        for (int c = 0; c < COLUMNS; c++)
          source[c] = ring[read_position][c];
        source_tag = ring_tag[read_position];
      end

      // buffer write
      for (int c = 0; c < COLUMNS; c++)
        ring[position][c] = dead_pixel[c];
      ring_written[position] = slot_index;
      ring_tag[position] = in.tag;

      // usable mask and nearest usable column
      for (int c = 0; c < COLUMNS; c++)
        usable[c] = active && !mask[c] && pixel[c] == 0;
      for (int c = 0; c < COLUMNS; c++)
        near[c] = nearest(usable, c);

      // carry acceptance
      accept = active && !in.start && previous_valid && in.row == previous_spare;

      // scoreboard: carried pixels first, then new sources, lower column first
      for (int c = 0; c < COLUMNS; c++) begin
        granted[c] = 0;
        granted_pixel[c] = '0;
        next_carry_valid[c] = 0;
        next_carry_pixel[c] = '0;
      end
      if (accept) begin
        for (int i = 0; i < COLUMNS; i++) begin
          if (carry_valid[i] && near[i] >= 0 && !granted[near[i]]) begin
            granted[near[i]] = 1;
            granted_pixel[near[i]] = carry_pixel[i];
            result.repaired_carried++;
            if (in.tag - carry_tag[i] - carry_shift[i] > result.lag_carried_max || result.repaired_carried == 1)
              result.lag_carried_max = in.tag - carry_tag[i] - carry_shift[i];
          end
        end
      end
      for (int c = 0; c < COLUMNS; c++) begin
        if (source[c] != 0) begin
          if (near[c] >= 0 && !granted[near[c]]) begin
            granted[near[c]] = 1;
            granted_pixel[near[c]] = source[c];
            result.repaired_new++;
            if (in.tag - source_tag - shift > result.lag_new_max || result.repaired_new == 1)
              result.lag_new_max = in.tag - source_tag - shift;
          end else begin
            next_carry_valid[c] = 1;
            next_carry_pixel[c] = source[c];
          end
        end
      end

      // carry update
      for (int c = 0; c < COLUMNS; c++) begin
        carry_valid[c] = next_carry_valid[c];
        carry_pixel[c] = next_carry_pixel[c];
        carry_tag[c] = source_tag;
        carry_shift[c] = shift + 1;
      end
      previous_valid = in.valid;
      previous_spare = spare;

      // output merge
      result.valid = in.valid;
      result.row = in.valid ? in.row : '0;
      for (int c = 0; c < COLUMNS; c++) begin
        result.pixels[PIXEL_BITS*c +: PIXEL_BITS] = granted[c] ? granted_pixel[c] : own[c];
        if (granted[c])
          result.repaired++;
      end
      result.error = error;
      result.tag = in.tag;

      slot = (slot + 1) % RING_SLOTS;
      slot_index++;
      return result;
    endfunction

    // one slice clock cycle: slot at the input port in, out_ of this cycle back
    function slot_output_t clock(slot_input_t in, bit repair_enable);
      pipeline.push_back(evaluate(in, repair_enable));
      return pipeline.pop_front();
    endfunction

  endclass

  class dce_top_model;

    dce_slice_model slices [SLICES];
    bit repair_enable;

    slot_input_t input_stage;
    slot_input_t station;
    bit [SLICES*SLOT_BITS-1:0] input_pixels;
    bit [SLICES*SLOT_BITS-1:0] station_pixels;
    bit ready_previous;

    slot_output_t outputs [SLICES];

    longint dead_count;
    longint repaired_count;
    longint error_slice_slots;
    longint error_row_slots;
    longint slot_count;
    bit error_row_valid;
    bit [ROW_BITS-1:0] error_row;
    bit [SLICES-1:0] error_row_slices;

    function new();
      for (int k = 0; k < SLICES; k++)
        slices[k] = new();
      repair_enable = 1;
      reset();
    endfunction

    static function slot_input_t idle_input();
      slot_input_t result;
      result.valid = 0;
      result.start = 0;
      result.row = '0;
      result.pixels = '0;
      result.tag = 0;
      return result;
    endfunction

    function void clear_counters();
      dead_count = 0;
      repaired_count = 0;
      error_slice_slots = 0;
      error_row_slots = 0;
      slot_count = 0;
      error_row_valid = 0;
      error_row = '0;
      error_row_slices = '0;
    endfunction

    function void reset();
      for (int k = 0; k < SLICES; k++) begin
        slices[k].reset();
        outputs[k] = dce_slice_model::idle_output();
      end
      input_stage = idle_input();
      station = idle_input();
      input_pixels = '0;
      station_pixels = '0;
      ready_previous = 0;
      clear_counters();
    endfunction

    function void write_map(int slice, bit word, bit [7:0] address, bit [63:0] data);
      slices[slice].write_map(word, address, data);
    endfunction

    function bit [63:0] read_map(int slice, bit word, bit [7:0] address);
      return slices[slice].read_map(word, address);
    endfunction

    // one core cycle: the stripe pins as sampled at the coming edge
    function void clock(bit valid, bit ready, bit [ROW_BITS-1:0] row, bit [SLICES*SLOT_BITS-1:0] pixels, int tag);
      slot_input_t slice_in;
      bit start;
      bit any_error;

      start = ready && !ready_previous;
      ready_previous = ready;
      if (start)
        clear_counters();
      if (valid && ready)
        slot_count++;

      // slice ports see the station
      any_error = 0;
      for (int k = 0; k < SLICES; k++) begin
        slice_in = station;
        slice_in.pixels = station_pixels[SLOT_BITS*k +: SLOT_BITS];
        outputs[k] = slices[k].clock(slice_in, repair_enable);
        if (outputs[k].valid) begin
          dead_count += outputs[k].dead;
          repaired_count += outputs[k].repaired;
          if (outputs[k].error) begin
            error_slice_slots++;
            any_error = 1;
          end
        end
      end
      if (any_error) begin
        error_row_slots++;
        if (!error_row_valid) begin
          error_row_valid = 1;
          error_row = outputs[0].row;
          for (int k = 0; k < SLICES; k++)
            error_row_slices[k] = outputs[k].error;
        end
      end

      // input stage and station
      station = input_stage;
      station_pixels = input_pixels;
      input_stage.valid = valid && ready;
      input_stage.start = start;
      input_stage.row = row;
      input_stage.pixels = '0;
      input_stage.tag = tag;
      input_pixels = (valid && ready) ? pixels : '0;
    endfunction

    function int model_errors();
      int total = 0;
      for (int k = 0; k < SLICES; k++)
        total += slices[k].model_errors;
      return total;
    endfunction

  endclass

endpackage
