-- ----------------------------------------------------------------
-- slot_pipeline.m : slot pipeline cycle by cycle in clk_core
-- ----------------------------------------------------------------

-- ----------------------------------------------------------------
-- Sizes, input budget and specification choices
-- ----------------------------------------------------------------

const
  SLICES         : 2;
  CLASSES        : 2;
  BUFFERS        : 2;
  DEPTH          : 2;
  FABRIC_BUFFERS : 1;
  EGRESS_DEPTH   : 3;
  COUNT_MOD      : 8;
  SLOT_CYCLES    : 8;
  SLOT_MAX       : 9;
  SYNC_CYCLES    : 2;
  DATA_CELLS     : 2;
  CONFIG_CELLS   : 1;
  REALIGNMENTS   : 1;

  -- The inner slice starts its bank reads at c6, the end slice at c5.
  INNER_READ_DELAY       : true;

  -- The cell writer's residue mask write yields to the c7 write.
  MASK_WRITE_YIELDS      : true;

  -- A configuration read is granted only while no configuration cell is
  -- being read, executed or answered. False is the bare rule "no answer
  -- ready".
  ONE_CONFIG_OUTSTANDING : true;

type
  slice_t  : 0..SLICES-1;
  class_t  : 0..CLASSES-1;
  buffer_t : 0..BUFFERS-1;
  depth_t  : 0..DEPTH;
  slot_t   : 0..DEPTH-1;
  beat_t   : 0..7;
  count_t  : 0..COUNT_MOD-1;
  tag_t    : 0..3;
  mask_t   : 0..3;
  bit_t    : 0..1;
  gap_t    : 0..SLOT_MAX;
  fabric_t : 0..FABRIC_BUFFERS;
  egress_t : 0..EGRESS_DEPTH;

  kind_t : enum { K_DATA, K_CONFIG, K_ANSWER };

  -- slot in one of the stages c0 to c7
  stage_t : record
    valid   : boolean;
    kind    : kind_t;
    slice   : slice_t;
    class   : class_t;
    enabled : boolean;
    tag     : tag_t;
    ptr     : buffer_t;
    gen     : bit_t;
    word    : mask_t;
  end;

  -- bank read address register of a slice
  read_t : record
    valid  : boolean;
    config : boolean;
    ptr    : buffer_t;
    beat   : beat_t;
    gen    : bit_t;
    tag    : tag_t;
  end;

  -- beat in a bank output, chain or top input register
  beat_reg_t : record
    valid  : boolean;
    config : boolean;
    source : slice_t;
    beat   : beat_t;
    tag    : tag_t;
  end;

  writer_phase_t : enum { W_IDLE, W_BEATS, W_MASK, W_PUSH };

  writer_t : record
    phase : writer_phase_t;
    ptr   : buffer_t;
    mask  : mask_t;
    beat  : beat_t;
  end;

  queue_t : record
    count : depth_t;
    entry : array [slot_t] of record ptr : buffer_t; gen : bit_t; end;
  end;

  slice_state_t : record
    free        : array [buffer_t] of boolean;
    hold_valid  : boolean;
    hold_ptr    : buffer_t;
    writer      : writer_t;
    residue     : array [buffer_t] of mask_t;
    gen         : array [buffer_t] of bit_t;
    queue       : array [class_t] of queue_t;
    config_full : boolean;
    offer       : array [class_t] of boolean;
    config_offer: boolean;
    c3          : stage_t;
    c4          : stage_t;
    c5          : stage_t;
    c6          : stage_t;
    delay       : stage_t;
    read        : read_t;
    bank_out    : beat_reg_t;
    chain       : beat_reg_t;
  end;

  copy_t : record
    tag     : tag_t;
    answer  : boolean;
    beats   : 0..8;
    taken   : boolean;
  end;

  config_phase_t : enum { CFG_IDLE, CFG_RECEIVING, CFG_EXECUTING, CFG_ANSWER, CFG_SENDING };

  answer_t : record
    valid : boolean;
    wait  : 0..15;
    beat  : beat_t;
    tag   : tag_t;
  end;

  machine_t : record
    slice          : array [slice_t] of slice_state_t;

    -- slot events and guard
    fab_gap        : gap_t;
    fab_seq        : tag_t;
    sync           : array [1..SYNC_CYCLES] of record valid : boolean; seq : tag_t; end;
    since_event    : gap_t;

    -- top stages and arbiter
    c0             : stage_t;
    c1             : stage_t;
    c2             : stage_t;
    offer          : array [slice_t] of array [class_t] of boolean;
    config_offer   : boolean;
    last_grant     : array [class_t] of slice_t;

    -- credits
    granted        : count_t;
    credit_count   : count_t;
    credit_sync    : array [1..SYNC_CYCLES] of count_t;
    discard_owed   : 0..2;

    -- configuration unit and answer writer
    config_unit    : config_phase_t;
    config_beats   : 0..8;
    answer         : answer_t;

    -- top input register and egress FIFO
    top_in         : beat_reg_t;
    egress_count   : egress_t;
    egress         : array [0..EGRESS_DEPTH-1] of copy_t;

    -- fabric transmitter and far end
    sending        : 0..SLOT_CYCLES;
    fabric_free    : fabric_t;
    fabric_owed    : fabric_t;
    fabric_held    : fabric_t;

    -- input budget
    cells_left     : 0..DATA_CELLS;
    configs_left   : 0..CONFIG_CELLS;
    realigns_left  : 0..REALIGNMENTS;
  end;

var
  m : machine_t;

-- ----------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------

function has (w : mask_t; c : class_t) : boolean;
begin
  return (c = 0 & (w = 1 | w = 3)) | (c = 1 & (w = 2 | w = 3));
end;

function without (w : mask_t; c : class_t) : mask_t;
begin
  if !has(w, c) then
    return w;
  endif;
  return w - (c = 0 ? 1 : 2);
end;

-- Slice 1 has one buffer, slice 0 all of them.
function present (s : slice_t; p : buffer_t) : boolean;
begin
  return s = 0 | p = 0;
end;

function is_end_slice (s : slice_t) : boolean;
begin
  return s = 0 | !INNER_READ_DELAY;
end;

procedure idle_stage (var x : stage_t);
begin
  undefine x;
  x.valid := false;
end;

procedure idle_beat (var x : beat_reg_t);
begin
  undefine x;
  x.valid := false;
end;

procedure idle_read (var x : read_t);
begin
  undefine x;
  x.valid := false;
end;

-- Bank contents as a generation per buffer. Beats already overwritten by
-- the writer carry the new generation.
function bank_gen (t : slice_state_t; p : buffer_t; b : beat_t) : bit_t;
begin
  if t.writer.phase = W_BEATS & t.writer.ptr = p & b < t.writer.beat then
    return 1 - t.gen[p];
  endif;
  if (t.writer.phase = W_MASK | t.writer.phase = W_PUSH) & t.writer.ptr = p then
    return 1 - t.gen[p];
  endif;
  return t.gen[p];
end;

function credit_available () : count_t;
begin
  return (m.credit_sync[SYNC_CYCLES] + COUNT_MOD - m.granted) % COUNT_MOD;
end;

-- ----------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------

startstate "power up"
begin
  undefine m;
  for s : slice_t do
    for p : buffer_t do
      m.slice[s].free[p] := present(s, p);
      m.slice[s].residue[p] := 0;
      m.slice[s].gen[p] := 0;
    endfor;
    m.slice[s].hold_valid := false;
    m.slice[s].writer.phase := W_IDLE;
    for c : class_t do
      m.slice[s].queue[c].count := 0;
      m.slice[s].offer[c] := false;
      m.offer[s][c] := false;
    endfor;
    m.slice[s].config_full := false;
    m.slice[s].config_offer := false;
    idle_stage(m.slice[s].c3);
    idle_stage(m.slice[s].c4);
    idle_stage(m.slice[s].c5);
    idle_stage(m.slice[s].c6);
    idle_stage(m.slice[s].delay);
    idle_read(m.slice[s].read);
    idle_beat(m.slice[s].bank_out);
    idle_beat(m.slice[s].chain);
  endfor;
  m.fab_gap := SLOT_CYCLES;
  m.fab_seq := 0;
  for i : 1..SYNC_CYCLES do
    m.sync[i].valid := false;
    m.credit_sync[i] := 0;
  endfor;
  m.since_event := SLOT_CYCLES;
  idle_stage(m.c0);
  idle_stage(m.c1);
  idle_stage(m.c2);
  m.config_offer := false;
  for c : class_t do
    m.last_grant[c] := SLICES - 1;
  endfor;
  m.granted := 0;
  m.credit_count := 0;
  m.discard_owed := 0;
  m.config_unit := CFG_IDLE;
  m.config_beats := 0;
  undefine m.answer;
  m.answer.valid := false;
  idle_beat(m.top_in);
  m.egress_count := 0;
  m.sending := 0;
  m.fabric_free := 0;
  m.fabric_owed := FABRIC_BUFFERS;
  m.fabric_held := 0;
  m.cells_left := DATA_CELLS;
  m.configs_left := CONFIG_CELLS;
  m.realigns_left := REALIGNMENTS;
end;

-- ----------------------------------------------------------------
-- One clk_core edge
-- ----------------------------------------------------------------

-- Every register takes its next value from the values before the edge (o).
procedure clock (slot_start : boolean; realign : boolean; calendar : 0..2;
                 arrive0 : mask_t; arrive1 : mask_t; config_cell : boolean;
                 pulse : boolean);
var o        : machine_t;
    arrive   : mask_t;
    room     : boolean;
    d        : tag_t;
    chosen   : slice_t;
    found    : boolean;
    bank_busy: array [slice_t] of array [bit_t] of boolean;
    port_b   : array [slice_t] of boolean;
    p        : buffer_t;
    w        : mask_t;
    own      : beat_reg_t;
    start    : stage_t;
    n        : depth_t;
    c        : class_t;
begin
  o := m;

  -- fabric transmitter, at the edge that starts a slot
  if o.sending > 0 then
    m.sending := o.sending - 1;
    if o.sending = 1 then
      m.fabric_held := m.fabric_held + 1;
    endif;
  endif;
  if m.discard_owed > 0 & !pulse then
    -- a discarded copy returns its credit in a cycle without a pulse
    m.credit_count := (m.credit_count + 1) % COUNT_MOD;
    m.discard_owed := m.discard_owed - 1;
  endif;
  if slot_start then
    m.fab_gap := 1;
    if realign then
      m.fab_seq := (o.fab_seq + 3) % 4;
      m.realigns_left := o.realigns_left - 1;
    else
      m.fab_seq := (o.fab_seq + 1) % 4;
    endif;
    if o.egress_count > 0 then
      if o.egress[0].taken then
        error "slot starts while the previous copy still enters the egress FIFO";
      endif;
      d := (o.egress[0].tag + 4 - m.fab_seq) % 4;
      if d = 0 then
        -- beats enter one per cycle, and the clk_fab side sees a beat two
        -- cycles after its write
        if o.egress[0].beats < 3 then
          error "first beat of a copy not in the egress FIFO at its slot start";
        endif;
        if o.sending > 1 then
          error "slot starts while the previous copy is on the bus";
        endif;
        if m.fabric_free = 0 then
          error "copy sent without a fabric buffer";
        endif;
        m.fabric_free := m.fabric_free - 1;
        m.sending := SLOT_CYCLES;
      endif;
      -- a copy sent or discarded leaves the FIFO as its beats arrive
      if d = 0 | d >= 2 then
        if d >= 2 then
          m.discard_owed := m.discard_owed + 1;
        endif;
        m.egress[0].taken := true;
      endif;
    endif;
    m.sync[1].valid := true;
    m.sync[1].seq := m.fab_seq;
  else
    m.fab_gap := (o.fab_gap = SLOT_MAX ? SLOT_MAX : o.fab_gap + 1);
    undefine m.sync[1];
    m.sync[1].valid := false;
  endif;
  for i : 2..SYNC_CYCLES do
    m.sync[i] := o.sync[i - 1];
  endfor;

  -- far end of the fabric
  if pulse then
    if o.fabric_held > 0 then
      m.fabric_held := m.fabric_held - 1;
    else
      m.fabric_owed := m.fabric_owed - 1;
    endif;
    m.fabric_free := m.fabric_free + 1;
    m.credit_count := (m.credit_count + 1) % COUNT_MOD;
  endif;
  m.credit_sync[1] := o.credit_count;
  for i : 2..SYNC_CYCLES do
    m.credit_sync[i] := o.credit_sync[i - 1];
  endfor;

  -- c0: slot event seen by the core, calendar address registered
  idle_stage(m.c0);
  m.since_event := (o.since_event = SLOT_CYCLES ? SLOT_CYCLES : o.since_event + 1);
  if o.sync[SYNC_CYCLES].valid then
    if o.since_event = SLOT_CYCLES then
      m.c0.valid := true;
      m.c0.tag := (o.sync[SYNC_CYCLES].seq + 2) % 4;
      m.since_event := 1;
    endif;
  endif;

  -- c1: calendar word registered
  idle_stage(m.c1);
  if o.c0.valid then
    m.c1.valid := true;
    m.c1.tag := o.c0.tag;
    m.c1.enabled := calendar != 2;
    m.c1.class := (calendar = 1 ? 1 : 0);
  endif;

  -- c2: offer select, round robin, credit check, grant registered
  idle_stage(m.c2);
  if o.c1.valid then
    found := false;
    undefine chosen;
    if o.c1.enabled & credit_available() > 0 then
      for k : 1..SLICES do
        if !found & o.offer[(o.last_grant[o.c1.class] + k) % SLICES][o.c1.class] then
          chosen := (o.last_grant[o.c1.class] + k) % SLICES;
          found := true;
        endif;
      endfor;
    endif;
    if found then
      m.c2.valid := true;
      m.c2.kind := K_DATA;
      m.c2.slice := chosen;
      m.c2.class := o.c1.class;
      m.c2.tag := o.c1.tag;
      m.last_grant[o.c1.class] := chosen;
      m.granted := (o.granted + 1) % COUNT_MOD;
    elsif o.config_unit = CFG_ANSWER & credit_available() > 0 then
      m.c2.valid := true;
      m.c2.kind := K_ANSWER;
      m.c2.tag := o.c1.tag;
      m.granted := (o.granted + 1) % COUNT_MOD;
      m.config_unit := CFG_SENDING;
    elsif o.config_offer & o.config_unit != CFG_ANSWER & o.config_unit != CFG_SENDING
          & (!ONE_CONFIG_OUTSTANDING | o.config_unit = CFG_IDLE) then
      m.c2.valid := true;
      m.c2.kind := K_CONFIG;
      m.c2.slice := 0;
      m.c2.tag := o.c1.tag;
      if ONE_CONFIG_OUTSTANDING then
        m.config_unit := CFG_RECEIVING;
      endif;
    endif;
  endif;

  -- answer beats written to the egress FIFO at c10 to c17
  if o.c2.valid & o.c2.kind = K_ANSWER then
    m.answer.valid := true;
    m.answer.wait := 6;
    m.answer.beat := 0;
    m.answer.tag := o.c2.tag;
  elsif o.answer.valid then
    if o.answer.wait > 0 then
      m.answer.wait := o.answer.wait - 1;
    elsif o.answer.beat = 7 then
      undefine m.answer;
      m.answer.valid := false;
      m.config_unit := CFG_IDLE;
    else
      m.answer.beat := o.answer.beat + 1;
    endif;
  endif;

  -- offers registered at the top
  for s : slice_t do
    for k : class_t do
      m.offer[s][k] := o.slice[s].offer[k];
    endfor;
  endfor;
  m.config_offer := o.slice[0].config_offer;

  -- ----------------------------------------------------------------
  -- slices
  -- ----------------------------------------------------------------

  for s : slice_t do
    bank_busy[s][0] := false;
    bank_busy[s][1] := false;
    port_b[s] := false;

    -- c3: grant captured
    idle_stage(m.slice[s].c3);
    if o.c2.valid & o.c2.kind != K_ANSWER then
      if o.c2.slice = s then
        m.slice[s].c3 := o.c2;
      endif;
    endif;

    -- c4: class queue head popped, pointer registered
    idle_stage(m.slice[s].c4);
    if o.slice[s].c3.valid then
      m.slice[s].c4 := o.slice[s].c3;
      if o.slice[s].c3.kind = K_DATA then
        c := o.slice[s].c3.class;
        if o.slice[s].queue[c].count = 0 then
          error "grant pops an empty class queue";
        endif;
        m.slice[s].c4.ptr := o.slice[s].queue[c].entry[0].ptr;
        m.slice[s].c4.gen := o.slice[s].queue[c].entry[0].gen;
        for i : 0..DEPTH-2 do
          if i + 1 < o.slice[s].queue[c].count then
            m.slice[s].queue[c].entry[i] := o.slice[s].queue[c].entry[i + 1];
          endif;
        endfor;
        m.slice[s].queue[c].count := o.slice[s].queue[c].count - 1;
        undefine m.slice[s].queue[c].entry[m.slice[s].queue[c].count];
      else
        if !o.slice[s].config_full then
          error "configuration read of an empty configuration buffer";
        endif;
      endif;
    endif;

    -- c5: residue read address on port A
    idle_stage(m.slice[s].c5);
    if o.slice[s].c4.valid then
      m.slice[s].c5 := o.slice[s].c4;
    endif;

    -- c6: residue word registered
    idle_stage(m.slice[s].c6);
    if o.slice[s].c5.valid & o.slice[s].c5.kind = K_DATA then
      p := o.slice[s].c5.ptr;
      if o.slice[s].c6.valid & o.slice[s].c6.kind = K_DATA then
        if o.slice[s].c6.ptr = p then
          error "residue read of a word whose c7 write has not landed";
        endif;
      endif;
      if o.slice[s].writer.phase = W_MASK & o.slice[s].writer.ptr = p then
        error "residue read of a word whose mask write has not landed";
      endif;
      m.slice[s].c6 := o.slice[s].c5;
      m.slice[s].c6.word := o.slice[s].residue[p];
      if !has(o.slice[s].residue[p], o.slice[s].c5.class) then
        error "residue word misses the class bit of the granted copy";
      endif;
    endif;

    -- c7: residue written on port B, pointer freed at zero
    if o.slice[s].c6.valid & o.slice[s].c6.kind = K_DATA then
      p := o.slice[s].c6.ptr;
      w := without(o.slice[s].c6.word, o.slice[s].c6.class);
      m.slice[s].residue[p] := w;
      port_b[s] := true;
      if w = 0 then
        if o.slice[s].free[p] then
          error "buffer freed twice";
        endif;
        m.slice[s].free[p] := true;
      endif;
    endif;

    -- bank read address: beat 0 at c5 in an end slice, at c6 in an inner one
    idle_stage(m.slice[s].delay);
    if o.slice[s].c4.valid & !is_end_slice(s) then
      m.slice[s].delay := o.slice[s].c4;
    endif;
    idle_read(m.slice[s].read);
    if o.slice[s].read.valid & o.slice[s].read.beat < 7 then
      m.slice[s].read := o.slice[s].read;
      m.slice[s].read.beat := o.slice[s].read.beat + 1;
    endif;
    if (o.slice[s].c4.valid & is_end_slice(s)) | o.slice[s].delay.valid then
      if m.slice[s].read.valid then
        error "bank reads of two copies overlap";
      endif;
      m.slice[s].read.valid := true;
      m.slice[s].read.beat := 0;
      if o.slice[s].delay.valid then
        start := o.slice[s].delay;
      else
        start := o.slice[s].c4;
      endif;
      m.slice[s].read.config := start.kind = K_CONFIG;
      m.slice[s].read.tag := start.tag;
      if start.kind = K_DATA then
        m.slice[s].read.ptr := start.ptr;
        m.slice[s].read.gen := start.gen;
      endif;
    endif;

    -- bank read, output registered
    idle_beat(m.slice[s].bank_out);
    if o.slice[s].read.valid then
      bank_busy[s][o.slice[s].read.beat % 2] := true;
      if !o.slice[s].read.config then
        if bank_gen(o.slice[s], o.slice[s].read.ptr, o.slice[s].read.beat) != o.slice[s].read.gen then
          error "copy reads a beat of a newer cell";
        endif;
      elsif o.slice[s].read.beat = 7 then
        m.slice[s].config_full := false;
      endif;
      m.slice[s].bank_out.valid := true;
      m.slice[s].bank_out.config := o.slice[s].read.config;
      m.slice[s].bank_out.source := s;
      m.slice[s].bank_out.beat := o.slice[s].read.beat;
      m.slice[s].bank_out.tag := o.slice[s].read.tag;
    endif;

    -- chain register: own beat, else the outer neighbour's
    own := o.slice[s].bank_out;
    if s > 0 then
      if own.valid & o.slice[s - 1].chain.valid then
        error "two copies meet in a chain register";
      endif;
      if own.valid then
        m.slice[s].chain := own;
      else
        m.slice[s].chain := o.slice[s - 1].chain;
      endif;
    else
      m.slice[s].chain := own;
    endif;

    -- free list prefetch into the writer's holding register
    if !o.slice[s].hold_valid then
      found := false;
      for q : buffer_t do
        if !found & o.slice[s].free[q] then
          found := true;
          m.slice[s].hold_valid := true;
          m.slice[s].hold_ptr := q;
          m.slice[s].free[q] := false;
        endif;
      endfor;
    endif;

    -- cell writer
    arrive := (s = 0 ? arrive0 : arrive1);
    switch o.slice[s].writer.phase
    case W_IDLE:
      if arrive > 0 then
        room := true;
        for k : class_t do
          if has(arrive, k) & o.slice[s].queue[k].count = DEPTH then
            room := false;
          endif;
        endfor;
        if !o.slice[s].hold_valid | !room then
          error "cell offered to a writer that cannot take it";
        endif;
        m.slice[s].writer.phase := W_BEATS;
        m.slice[s].writer.ptr := o.slice[s].hold_ptr;
        m.slice[s].writer.mask := arrive;
        m.slice[s].writer.beat := 0;
        m.slice[s].hold_valid := false;
        undefine m.slice[s].hold_ptr;
        m.cells_left := m.cells_left - 1;
      endif;
    case W_BEATS:
      -- a bank write yields to a read of the same bank
      if !bank_busy[s][o.slice[s].writer.beat % 2] then
        if o.slice[s].writer.beat = 7 then
          m.slice[s].writer.phase := W_MASK;
          undefine m.slice[s].writer.beat;
        else
          m.slice[s].writer.beat := o.slice[s].writer.beat + 1;
        endif;
      endif;
    case W_MASK:
      if port_b[s] & MASK_WRITE_YIELDS then
      else
        if port_b[s] then
          error "mask write and c7 write meet on residue port B";
        endif;
        m.slice[s].residue[o.slice[s].writer.ptr] := o.slice[s].writer.mask;
        m.slice[s].writer.phase := W_PUSH;
      endif;
    case W_PUSH:
      p := o.slice[s].writer.ptr;
      m.slice[s].gen[p] := 1 - o.slice[s].gen[p];
      for k : class_t do
        if has(o.slice[s].writer.mask, k) then
          n := m.slice[s].queue[k].count;
          if n = DEPTH then
            error "push into a full class queue";
          endif;
          m.slice[s].queue[k].entry[n].ptr := p;
          m.slice[s].queue[k].entry[n].gen := 1 - o.slice[s].gen[p];
          m.slice[s].queue[k].count := n + 1;
        endif;
      endfor;
      undefine m.slice[s].writer;
      m.slice[s].writer.phase := W_IDLE;
    endswitch;

    -- configuration cell into the reserved buffer of slice 0
    if s = 0 & config_cell then
      m.slice[0].config_full := true;
      m.configs_left := m.configs_left - 1;
    endif;

    -- offers registered in the slice
    for k : class_t do
      m.slice[s].offer[k] := m.slice[s].queue[k].count > 0;
    endfor;
    m.slice[s].config_offer := s = 0 & m.slice[s].config_full;
  endfor;

  -- top input register and configuration unit
  m.top_in := o.slice[SLICES - 1].chain;
  if o.top_in.valid & o.top_in.config then
    if o.config_unit != CFG_RECEIVING & o.config_unit != CFG_IDLE then
      error "configuration beats reach a busy configuration unit";
    endif;
    if o.top_in.beat = 0 & o.config_unit = CFG_RECEIVING & o.config_beats > 0 then
      error "configuration beats of two reads interleave";
    endif;
    if o.top_in.beat = 7 then
      m.config_unit := CFG_EXECUTING;
      m.config_beats := 0;
    else
      m.config_unit := CFG_RECEIVING;
      m.config_beats := o.top_in.beat + 1;
    endif;
  elsif o.config_unit = CFG_EXECUTING & !(o.c2.valid & o.c2.kind = K_ANSWER) then
    m.config_unit := CFG_ANSWER;
  endif;

  -- egress FIFO write, one beat per cycle
  if o.top_in.valid & !o.top_in.config & o.answer.valid & o.answer.wait = 0 then
    error "a copy and an answer meet at the egress FIFO write";
  endif;
  if (o.top_in.valid & !o.top_in.config) | (o.answer.valid & o.answer.wait = 0) then
    if o.top_in.valid & !o.top_in.config then
      own := o.top_in;
    else
      own.valid := true;
      own.beat := o.answer.beat;
      own.tag := o.answer.tag;
    endif;
    if own.beat = 0 then
      if m.egress_count = EGRESS_DEPTH then
        error "egress FIFO overflow";
      endif;
      m.egress[m.egress_count].tag := own.tag;
      m.egress[m.egress_count].answer := !(o.top_in.valid & !o.top_in.config);
      m.egress[m.egress_count].beats := 1;
      m.egress[m.egress_count].taken := false;
      m.egress_count := m.egress_count + 1;
    else
      if m.egress_count = 0 then
        error "beat without its first beat at the egress FIFO";
      endif;
      if m.egress[m.egress_count - 1].beats != own.beat then
        error "beats of two copies interleave in the egress FIFO";
      endif;
      m.egress[m.egress_count - 1].beats := own.beat + 1;
    endif;
  endif;

  -- a taken copy leaves once its last beat is in
  if m.egress_count > 0 then
    if m.egress[0].taken & m.egress[0].beats = 8 then
      for i : 0..EGRESS_DEPTH-2 do
        if i + 1 < m.egress_count then
          m.egress[i] := m.egress[i + 1];
        endif;
      endfor;
      m.egress_count := m.egress_count - 1;
      undefine m.egress[m.egress_count];
    endif;
  endif;
end;

-- Shift the slot sequence and the credit counts to a fixed origin, so that
-- states which differ only by an offset are stored once.
procedure shift_stage (var x : stage_t; k : tag_t);
begin
  if x.valid then
    x.tag := (x.tag + 4 - k) % 4;
  endif;
end;

procedure shift_beat (var x : beat_reg_t; k : tag_t);
begin
  if x.valid then
    x.tag := (x.tag + 4 - k) % 4;
  endif;
end;

procedure canonical ();
var k    : tag_t;
    base : count_t;
begin
  k := m.fab_seq;
  m.fab_seq := 0;
  for i : 1..SYNC_CYCLES do
    if m.sync[i].valid then
      m.sync[i].seq := (m.sync[i].seq + 4 - k) % 4;
    endif;
  endfor;
  shift_stage(m.c0, k);
  shift_stage(m.c1, k);
  shift_stage(m.c2, k);
  for s : slice_t do
    shift_stage(m.slice[s].c3, k);
    shift_stage(m.slice[s].c4, k);
    shift_stage(m.slice[s].c5, k);
    shift_stage(m.slice[s].c6, k);
    shift_stage(m.slice[s].delay, k);
    if m.slice[s].read.valid then
      m.slice[s].read.tag := (m.slice[s].read.tag + 4 - k) % 4;
    endif;
    shift_beat(m.slice[s].bank_out, k);
    shift_beat(m.slice[s].chain, k);
  endfor;
  shift_beat(m.top_in, k);
  if m.answer.valid then
    m.answer.tag := (m.answer.tag + 4 - k) % 4;
  endif;
  for i : 0..EGRESS_DEPTH-1 do
    if i < m.egress_count then
      m.egress[i].tag := (m.egress[i].tag + 4 - k) % 4;
    endif;
  endfor;

  base := m.granted;
  m.granted := 0;
  m.credit_count := (m.credit_count + COUNT_MOD - base) % COUNT_MOD;
  for i : 1..SYNC_CYCLES do
    m.credit_sync[i] := (m.credit_sync[i] + COUNT_MOD - base) % COUNT_MOD;
  endfor;
end;

-- ----------------------------------------------------------------
-- Inputs of one cycle
-- ----------------------------------------------------------------

ruleset slot_start : boolean; realign : boolean; calendar : 0..2;
        arrive0 : mask_t; arrive1 : mask_t; config_cell : boolean; pulse : boolean do
  rule "clock"
    (slot_start -> m.fab_gap >= SLOT_CYCLES)
    & (m.fab_gap = SLOT_MAX -> slot_start)
    & (realign -> (slot_start & m.realigns_left > 0))
    & (!m.c0.valid -> calendar = 0)
    & ((arrive0 > 0 | arrive1 > 0) -> m.cells_left > 0)
    & (arrive0 > 0 & arrive1 > 0 -> m.cells_left > 1)
    & (arrive0 > 0 -> (m.slice[0].writer.phase = W_IDLE & m.slice[0].hold_valid
         & forall k : class_t do !has(arrive0, k) | m.slice[0].queue[k].count < DEPTH endforall))
    & (arrive1 > 0 -> (m.slice[1].writer.phase = W_IDLE & m.slice[1].hold_valid
         & forall k : class_t do !has(arrive1, k) | m.slice[1].queue[k].count < DEPTH endforall))
    & (config_cell -> (m.configs_left > 0 & !m.slice[0].config_full))
    & (pulse -> (slot_start & (m.fabric_held > 0 | m.fabric_owed > 0)))
  ==>
  begin
    clock(slot_start, realign, calendar, arrive0, arrive1, config_cell, pulse);
    canonical();
  end;
endruleset;

-- ----------------------------------------------------------------
-- Ownership and credits
-- ----------------------------------------------------------------

function references (s : slice_t; p : buffer_t) : 0..4;
var n : 0..4;
begin
  n := 0;
  for c : class_t do
    for i : slot_t do
      if i < m.slice[s].queue[c].count then
        if m.slice[s].queue[c].entry[i].ptr = p then
          n := n + 1;
        endif;
      endif;
    endfor;
  endfor;
  if m.slice[s].c4.valid & m.slice[s].c4.kind = K_DATA then
    if m.slice[s].c4.ptr = p then n := n + 1; endif;
  endif;
  if m.slice[s].c5.valid & m.slice[s].c5.kind = K_DATA then
    if m.slice[s].c5.ptr = p then n := n + 1; endif;
  endif;
  if m.slice[s].c6.valid & m.slice[s].c6.kind = K_DATA then
    if m.slice[s].c6.ptr = p then n := n + 1; endif;
  endif;
  return n;
end;

function writer_owns (s : slice_t; p : buffer_t) : boolean;
begin
  return (m.slice[s].writer.phase != W_IDLE & m.slice[s].writer.ptr = p)
       | (m.slice[s].hold_valid & m.slice[s].hold_ptr = p);
end;

invariant "a free buffer is neither queued, in the pipeline nor being written"
  forall s : slice_t do forall p : buffer_t do
    m.slice[s].free[p] -> (references(s, p) = 0 & !writer_owns(s, p))
  endforall endforall;

invariant "a buffer that is not free is being written or referenced"
  forall s : slice_t do forall p : buffer_t do
    !present(s, p) | m.slice[s].free[p] | writer_owns(s, p) | references(s, p) > 0
  endforall endforall;

function copies_in_flight () : 0..8;
var n : 0..8;
begin
  n := m.egress_count;
  if m.c2.valid & m.c2.kind != K_CONFIG then n := n + 1; endif;
  for s : slice_t do
    if m.slice[s].c3.valid & m.slice[s].c3.kind = K_DATA then n := n + 1; endif;
    if m.slice[s].c4.valid & m.slice[s].c4.kind = K_DATA then n := n + 1; endif;
  endfor;
  return n;
end;

invariant "the credit count is never negative"
  credit_available() <= FABRIC_BUFFERS;

-- With the pipeline empty and every count crossed, the core holds exactly
-- the free fabric buffers as credits.
invariant "credits never leak"
  (copies_in_flight() > 0 | m.answer.valid | m.sending > 0 | m.discard_owed > 0
   | m.slice[0].read.valid | m.slice[1].read.valid
   | m.slice[0].bank_out.valid | m.slice[1].bank_out.valid
   | m.slice[0].chain.valid | m.slice[1].chain.valid | m.top_in.valid
   | m.slice[0].c5.valid | m.slice[1].c5.valid
   | m.slice[0].delay.valid | m.slice[1].delay.valid
   | m.credit_sync[1] != m.credit_count | m.credit_sync[SYNC_CYCLES] != m.credit_count)
  | credit_available() = m.fabric_free;
