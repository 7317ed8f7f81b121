-- ----------------------------------------------------------------
-- cell_protocol.m : cell-buffer protocol, message level
-- ----------------------------------------------------------------

-- ----------------------------------------------------------------
-- Sizes and specification choices
-- ----------------------------------------------------------------

const
  SLICES         : 2;
  CLASSES        : 2;
  BUFFERS        : 1;
  OUTER_BUFFERS  : 1;
  DEPTH          : 2;
  FABRIC_BUFFERS : 1;
  EGRESS_DEPTH   : 3;
  SEQ_MOD        : 8;
  COUNT_MOD      : 8;

  -- A buffer freed at the residue write is not rewritten before its copy
  -- has left the banks. The slot pipeline model shows that the pipeline
  -- timing gives this. False lets the writer take the buffer at once.
  REUSE_AFTER_READ       : true;

  -- The slot engine grants a configuration read only while no earlier
  -- configuration cell is waiting to be answered. False is the bare rule
  -- "no answer ready".
  ONE_CONFIG_OUTSTANDING : true;

  -- At slot 0 of a realignment the transmitter drops the egress head
  -- whatever its tag, because no copy is prepared for that slot. False
  -- leaves the head to the tag check alone.
  DROP_AT_SLOT_ZERO      : true;

type
  slice_t  : 0..SLICES-1;
  class_t  : 0..CLASSES-1;
  buffer_t : 0..BUFFERS-1;
  depth_t  : 0..DEPTH;
  slot_t   : 0..DEPTH-1;
  egress_t : 0..EGRESS_DEPTH;
  seq_t    : 0..SEQ_MOD-1;
  count_t  : 0..COUNT_MOD-1;
  tag_t    : 0..3;
  fabric_t : 0..FABRIC_BUFFERS;
  mask_t   : 1..3;
  bit_t    : 0..1;

  entry_t : record
    ptr : buffer_t;
    gen : bit_t;
    seq : seq_t;
  end;

  queue_t : record
    count : depth_t;
    entry : array [slot_t] of entry_t;
  end;

  writer_t : record
    busy : boolean;
    ptr  : buffer_t;
    mask : mask_t;
  end;

  reader_phase_t : enum { R_IDLE, R_DATA, R_CONFIG };

  reader_t : record
    phase : reader_phase_t;
    class : class_t;
    ptr   : buffer_t;
    gen   : bit_t;
    seq   : seq_t;
    tag   : tag_t;
    removed : boolean;
  end;

  slice_state_t : record
    free        : array [buffer_t] of boolean;
    writer      : writer_t;
    residue     : array [buffer_t] of array [class_t] of boolean;
    gen         : array [buffer_t] of bit_t;
    queue       : array [class_t] of queue_t;
    next_seq    : array [class_t] of seq_t;
    expect_seq  : array [class_t] of seq_t;
    reader      : reader_t;
    config_full : boolean;
    config_gen  : bit_t;
  end;

  copy_kind_t : enum { C_DATA, C_ANSWER };

  copy_t : record
    kind    : copy_kind_t;
    slice   : slice_t;
    class   : class_t;
    seq     : seq_t;
    tag     : tag_t;
    removed : boolean;
  end;

  config_phase_t : enum { CFG_IDLE, CFG_EXECUTING, CFG_ANSWER };

-- ----------------------------------------------------------------
-- State
-- ----------------------------------------------------------------

var
  slice           : array [slice_t] of slice_state_t;

  -- slot engine and configuration unit
  calendar_valid  : boolean;
  last_grant      : array [class_t] of slice_t;
  config_unit     : config_phase_t;
  granted         : count_t;
  credit_seen     : count_t;
  credit_stale    : boolean;

  -- egress FIFO
  egress_count    : egress_t;
  egress          : array [0..EGRESS_DEPTH-1] of copy_t;
  egress_reset    : boolean;

  -- fabric transmitter
  fab_seq         : tag_t;
  aligned         : boolean;
  realign_pending : boolean;
  sending         : boolean;
  sending_copy    : copy_t;
  credit_count    : count_t;
  returned_count  : count_t;
  discard_pending : boolean;
  fab_in_reset    : boolean;

  -- far end of the fabric
  fabric_free     : fabric_t;
  fabric_owed     : fabric_t;
  fabric_held     : fabric_t;

  -- resets
  core_in_reset   : boolean;
  resets_left     : 0..1;

-- ----------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------

-- Slice 0 has BUFFERS data buffers and slice 1 only OUTER_BUFFERS, which
-- is enough for round robin between the slices.
function present (s : slice_t; p : buffer_t) : boolean;
begin
  return s = 0 | p < OUTER_BUFFERS;
end;

function has (m : mask_t; c : class_t) : boolean;
begin
  return (c = 0 & (m = 1 | m = 3)) | (c = 1 & (m = 2 | m = 3));
end;

-- The count seen by the core lags the fabric side by a few cycles, which
-- only lowers it, except after a fabric reset, where the core keeps the old
-- count until the cleared one has crossed.
function credit_available () : count_t;
begin
  if credit_stale then
    return (credit_seen + COUNT_MOD - granted) % COUNT_MOD;
  endif;
  return (credit_count + COUNT_MOD - granted) % COUNT_MOD;
end;

function pipeline_idle () : boolean;
begin
  return forall s : slice_t do slice[s].reader.phase = R_IDLE endforall;
end;

function pending_copies () : 0..8;
var n : 0..8;
begin
  n := egress_count;
  for s : slice_t do
    if slice[s].reader.phase = R_DATA then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

procedure copy_dropped (c : copy_t);
begin
  if c.kind = C_DATA then
    slice[c.slice].expect_seq[c.class] := (c.seq + 1) % SEQ_MOD;
  endif;
end;

procedure clear_egress ();
begin
  for i : 0..EGRESS_DEPTH-1 do
    if i < egress_count then
      copy_dropped(egress[i]);
    endif;
  endfor;
  undefine egress;
  egress_count := 0;
end;

procedure egress_push (c : copy_t);
begin
  if egress_reset then
    copy_dropped(c);
  else
    if egress_count = EGRESS_DEPTH then
      error "egress FIFO overflow";
    endif;
    egress[egress_count] := c;
    egress_count := egress_count + 1;
  endif;
end;

procedure egress_pop ();
begin
  for i : 0..EGRESS_DEPTH-2 do
    if i + 1 < egress_count then
      egress[i] := egress[i + 1];
    endif;
  endfor;
  egress_count := egress_count - 1;
  undefine egress[egress_count];
end;

procedure cut_short ();
begin
  if sending then
    copy_dropped(sending_copy);
    fabric_free := fabric_free + 1;
  endif;
  sending := false;
  undefine sending_copy;
end;

procedure reset_slice (s : slice_t; var t : slice_state_t);
begin
  undefine t;
  for p : buffer_t do
    t.free[p] := present(s, p);
    t.gen[p] := 0;
    for c : class_t do
      t.residue[p][c] := false;
    endfor;
  endfor;
  t.writer.busy := false;
  for c : class_t do
    t.queue[c].count := 0;
    t.next_seq[c] := 0;
    t.expect_seq[c] := 0;
  endfor;
  t.reader.phase := R_IDLE;
  t.config_full := false;
  t.config_gen := 0;
end;

-- Shift every modular counter to a fixed origin, so that states which
-- differ only by an offset are stored once.
procedure canonical ();
var base  : count_t;
    shift : tag_t;
    e     : seq_t;
begin
  base := granted;
  granted := 0;
  if credit_stale then
    credit_seen := (credit_seen + COUNT_MOD - base) % COUNT_MOD;
  endif;
  credit_count := (credit_count + COUNT_MOD - base) % COUNT_MOD;
  returned_count := (returned_count + COUNT_MOD - base) % COUNT_MOD;

  shift := fab_seq;
  fab_seq := 0;
  for s : slice_t do
    if slice[s].reader.phase = R_DATA then
      slice[s].reader.tag := (slice[s].reader.tag + 4 - shift) % 4;
    endif;
  endfor;
  for i : 0..EGRESS_DEPTH-1 do
    if i < egress_count then
      egress[i].tag := (egress[i].tag + 4 - shift) % 4;
    endif;
  endfor;
  if sending then
    sending_copy.tag := (sending_copy.tag + 4 - shift) % 4;
  endif;

  for s : slice_t do
    for c : class_t do
      e := slice[s].expect_seq[c];
      slice[s].expect_seq[c] := 0;
      slice[s].next_seq[c] := (slice[s].next_seq[c] + SEQ_MOD - e) % SEQ_MOD;
      for i : slot_t do
        if i < slice[s].queue[c].count then
          slice[s].queue[c].entry[i].seq := (slice[s].queue[c].entry[i].seq + SEQ_MOD - e) % SEQ_MOD;
        endif;
      endfor;
      if slice[s].reader.phase = R_DATA & slice[s].reader.class = c then
        slice[s].reader.seq := (slice[s].reader.seq + SEQ_MOD - e) % SEQ_MOD;
      endif;
      for i : 0..EGRESS_DEPTH-1 do
        if i < egress_count then
          if egress[i].kind = C_DATA & egress[i].slice = s & egress[i].class = c then
            egress[i].seq := (egress[i].seq + SEQ_MOD - e) % SEQ_MOD;
          endif;
        endif;
      endfor;
      if sending then
        if sending_copy.kind = C_DATA & sending_copy.slice = s & sending_copy.class = c then
          sending_copy.seq := (sending_copy.seq + SEQ_MOD - e) % SEQ_MOD;
        endif;
      endif;
    endfor;
    for p : buffer_t do
      if slice[s].free[p] & !(slice[s].reader.phase = R_DATA & slice[s].reader.ptr = p) then
        slice[s].gen[p] := 0;
      endif;
    endfor;
  endfor;
end;

-- ----------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------

startstate "power up"
begin
  for s : slice_t do
    reset_slice(s, slice[s]);
  endfor;
  calendar_valid := false;
  for c : class_t do
    last_grant[c] := SLICES - 1;
  endfor;
  config_unit := CFG_IDLE;
  granted := 0;
  undefine credit_seen;
  credit_stale := false;
  egress_count := 0;
  undefine egress;
  egress_reset := false;
  fab_seq := 0;
  aligned := false;
  realign_pending := false;
  sending := false;
  undefine sending_copy;
  credit_count := 0;
  returned_count := 0;
  discard_pending := false;
  fab_in_reset := false;
  fabric_free := 0;
  fabric_owed := FABRIC_BUFFERS;
  fabric_held := 0;
  core_in_reset := false;
  resets_left := 1;
end;

-- ----------------------------------------------------------------
-- Cell writer
-- ----------------------------------------------------------------

-- The writer takes a buffer from the free list when it accepts a cell,
-- which stands for the prefetch into its holding register.
ruleset s : slice_t; p : buffer_t; m : mask_t do
  rule "accept data cell"
    !core_in_reset & !slice[s].writer.busy & slice[s].free[p]
    & forall c : class_t do !has(m, c) | slice[s].queue[c].count < DEPTH endforall
  ==>
  begin
    slice[s].free[p] := false;
    slice[s].writer.busy := true;
    slice[s].writer.ptr := p;
    slice[s].writer.mask := m;
  end;
endruleset;

-- Beats, then the residue mask, then the pushes into every class of the
-- mask. Nothing else refers to the buffer until the pushes.
ruleset s : slice_t do
  rule "write cell and enqueue"
    slice[s].writer.busy
    & (!REUSE_AFTER_READ
       | !(slice[s].reader.phase = R_DATA & slice[s].reader.ptr = slice[s].writer.ptr))
  ==>
  var p : buffer_t;
      n : depth_t;
  begin
    p := slice[s].writer.ptr;
    slice[s].gen[p] := 1 - slice[s].gen[p];
    for c : class_t do
      slice[s].residue[p][c] := has(slice[s].writer.mask, c);
    endfor;
    for c : class_t do
      if has(slice[s].writer.mask, c) then
        n := slice[s].queue[c].count;
        if n = DEPTH then
          error "push into a full class queue";
        endif;
        slice[s].queue[c].entry[n].ptr := p;
        slice[s].queue[c].entry[n].gen := slice[s].gen[p];
        slice[s].queue[c].entry[n].seq := slice[s].next_seq[c];
        slice[s].queue[c].count := n + 1;
        slice[s].next_seq[c] := (slice[s].next_seq[c] + 1) % SEQ_MOD;
      endif;
    endfor;
    undefine slice[s].writer;
    slice[s].writer.busy := false;
  end;
endruleset;

rule "accept configuration cell"
  !core_in_reset & !slice[0].writer.busy & !slice[0].config_full
==>
begin
  slice[0].config_gen := 1 - slice[0].config_gen;
  slice[0].config_full := true;
end;

-- ----------------------------------------------------------------
-- Copy reader
-- ----------------------------------------------------------------

-- Pop, residue read and residue write (c4 to c7) of a grant.
procedure grant_data (s : slice_t; c : class_t; tag : tag_t);
var p : buffer_t;
begin
  if slice[s].reader.phase != R_IDLE then
    error "data grant while the slice's copy reader is busy";
  endif;
  if slice[s].queue[c].count = 0 then
    error "data grant for an empty class queue";
  endif;
  p := slice[s].queue[c].entry[0].ptr;
  slice[s].reader.phase := R_DATA;
  slice[s].reader.class := c;
  slice[s].reader.tag := tag;
  slice[s].reader.removed := false;
  slice[s].reader.ptr := p;
  slice[s].reader.gen := slice[s].queue[c].entry[0].gen;
  slice[s].reader.seq := slice[s].queue[c].entry[0].seq;
  for i : 0..DEPTH-2 do
    if i + 1 < slice[s].queue[c].count then
      slice[s].queue[c].entry[i] := slice[s].queue[c].entry[i + 1];
    endif;
  endfor;
  slice[s].queue[c].count := slice[s].queue[c].count - 1;
  undefine slice[s].queue[c].entry[slice[s].queue[c].count];

  if !slice[s].residue[p][c] then
    error "residue read misses the class bit of the granted copy";
  endif;
  slice[s].residue[p][c] := false;
  if forall k : class_t do !slice[s].residue[p][k] endforall then
    if slice[s].free[p] then
      error "buffer freed twice";
    endif;
    slice[s].free[p] := true;
  endif;
end;

procedure grant_config ();
begin
  if slice[0].reader.phase != R_IDLE then
    error "configuration grant while slice 0's copy reader is busy";
  endif;
  if !slice[0].config_full then
    error "configuration read with an empty configuration buffer";
  endif;
  slice[0].reader.phase := R_CONFIG;
  slice[0].reader.gen := slice[0].config_gen;
end;

-- The bank reads of beats 0 to 7 end after the residue write and the free.
ruleset s : slice_t do
  rule "copy leaves the banks"
    slice[s].reader.phase = R_DATA
  ==>
  var c : copy_t;
  begin
    if slice[s].gen[slice[s].reader.ptr] != slice[s].reader.gen then
      error "copy reads a buffer rewritten by a newer cell";
    endif;
    c.kind := C_DATA;
    c.slice := s;
    c.class := slice[s].reader.class;
    c.seq := slice[s].reader.seq;
    c.tag := slice[s].reader.tag;
    c.removed := slice[s].reader.removed;
    egress_push(c);
    undefine slice[s].reader;
    slice[s].reader.phase := R_IDLE;
    canonical();
  end;
endruleset;

rule "configuration cell reaches the configuration unit"
  slice[0].reader.phase = R_CONFIG
==>
begin
  if slice[0].config_gen != slice[0].reader.gen then
    error "configuration buffer rewritten during its read";
  endif;
  if config_unit != CFG_IDLE then
    error "configuration cell arrives before the previous one is answered";
  endif;
  config_unit := CFG_EXECUTING;
  slice[0].config_full := false;
  slice[0].config_gen := 0;
  undefine slice[0].reader;
  slice[0].reader.phase := R_IDLE;
end;

rule "configuration answer ready"
  config_unit = CFG_EXECUTING
==>
begin
  config_unit := CFG_ANSWER;
end;

-- ----------------------------------------------------------------
-- Fabric transmitter at a slot start
-- ----------------------------------------------------------------

procedure fabric_slot_start (pulse : boolean);
var d         : tag_t;
    slot_zero : boolean;
begin
  if sending then
    returned_count := (returned_count + 1) % COUNT_MOD;
    fabric_held := fabric_held + 1;
    sending := false;
    undefine sending_copy;
  endif;

  slot_zero := realign_pending;
  if realign_pending then
    fab_seq := (fab_seq + 3) % 4;
    aligned := true;
    realign_pending := false;
  else
    fab_seq := (fab_seq + 1) % 4;
  endif;

  if egress_count > 0 then
    d := (egress[0].tag + 4 - fab_seq) % 4;
    if DROP_AT_SLOT_ZERO & slot_zero then
      d := 2;
    endif;
    if d = 0 then
      if egress[0].removed then
        error "copy prepared for a slot that a realignment removed is sent";
      endif;
      if !aligned then
        error "copy at the head of the egress FIFO while unaligned";
      endif;
      if fabric_free = 0 then
        error "copy sent without a fabric buffer";
      endif;
      if egress[0].kind = C_DATA then
        if egress[0].seq != slice[egress[0].slice].expect_seq[egress[0].class] then
          error "copies of one slice and class leave out of acceptance order";
        endif;
        slice[egress[0].slice].expect_seq[egress[0].class] := (egress[0].seq + 1) % SEQ_MOD;
      endif;
      fabric_free := fabric_free - 1;
      sending := true;
      sending_copy := egress[0];
      egress_pop();
    elsif d >= 2 then
      copy_dropped(egress[0]);
      egress_pop();
      returned_count := (returned_count + 1) % COUNT_MOD;
      credit_count := (credit_count + 1) % COUNT_MOD;
      if pulse then
        -- A credit pulse in the same cycle is counted first.
        if fabric_held > 0 then
          fabric_held := fabric_held - 1;
        else
          fabric_owed := fabric_owed - 1;
        endif;
        fabric_free := fabric_free + 1;
        discard_pending := true;
      endif;
    endif;
  endif;
end;

-- ----------------------------------------------------------------
-- Slot engine decision
-- ----------------------------------------------------------------

procedure decide (enabled : boolean; c : class_t; forced : boolean; tag : tag_t);
var chosen : slice_t;
    found  : boolean;
    a      : copy_t;
begin
  found := false;
  undefine chosen;

  if !forced & enabled & calendar_valid & aligned & credit_available() > 0 then
    for k : 1..SLICES do
      if !found & slice[(last_grant[c] + k) % SLICES].queue[c].count > 0 then
        chosen := (last_grant[c] + k) % SLICES;
        found := true;
      endif;
    endfor;
  endif;

  if found then
    last_grant[c] := chosen;
    granted := (granted + 1) % COUNT_MOD;
    grant_data(chosen, c, tag);
  elsif config_unit = CFG_ANSWER & aligned & credit_available() > 0 then
    undefine a;
    a.kind := C_ANSWER;
    a.tag := tag;
    a.removed := false;
    granted := (granted + 1) % COUNT_MOD;
    config_unit := CFG_IDLE;
    egress_push(a);
  elsif slice[0].config_full & config_unit != CFG_ANSWER
        & (!ONE_CONFIG_OUTSTANDING | config_unit = CFG_IDLE) then
    grant_config();
  endif;
end;

-- A slot start reaches the core as a slot event, which decides the copy for
-- two slots later. The calendar word is free at every decision (class c when
-- enabled), which covers every calendar and every swap. The previous slot's
-- copy has left the slice before the next slot event, because the residue
-- write ends at c7 and events are at least 8 cycles apart (slot pipeline
-- model).
ruleset pulse : boolean; enabled : boolean; c : class_t; forced : boolean do
  rule "slot start and decision"
    !fab_in_reset & pipeline_idle() & !discard_pending
    & (!pulse | fabric_owed > 0 | fabric_held > 0)
    & (enabled | c = 0)
    & (!forced | (!core_in_reset & (config_unit = CFG_ANSWER | slice[0].config_full)))
  ==>
  begin
    fabric_slot_start(pulse);
    if !core_in_reset then
      decide(enabled, c, forced, (fab_seq + 2) % 4);
    endif;
    canonical();
  end;
endruleset;

rule "calendar swap"
  !core_in_reset & !egress_reset & !calendar_valid
==>
begin
  calendar_valid := true;
end;

rule "discarded copy returns its credit"
  discard_pending
==>
begin
  credit_count := (credit_count + 1) % COUNT_MOD;
  discard_pending := false;
  canonical();
end;

-- Every copy prepared before a frame start is for a slot that the
-- realignment removes.
rule "frame start"
  !fab_in_reset & !realign_pending
==>
begin
  realign_pending := true;
  for i : 0..EGRESS_DEPTH-1 do
    if i < egress_count then
      egress[i].removed := true;
    endif;
  endfor;
  for s : slice_t do
    if slice[s].reader.phase = R_DATA then
      slice[s].reader.removed := true;
    endif;
  endfor;
end;

-- ----------------------------------------------------------------
-- Far end of the fabric and credit crossing
-- ----------------------------------------------------------------

rule "fabric frees a buffer, credit pulse"
  !fab_in_reset & fabric_held > 0
==>
begin
  fabric_held := fabric_held - 1;
  fabric_free := fabric_free + 1;
  credit_count := (credit_count + 1) % COUNT_MOD;
  canonical();
end;

rule "fabric announces a free buffer, credit pulse"
  !fab_in_reset & fabric_owed > 0
==>
begin
  fabric_owed := fabric_owed - 1;
  fabric_free := fabric_free + 1;
  credit_count := (credit_count + 1) % COUNT_MOD;
  canonical();
end;

rule "cleared credit count crosses to the core"
  credit_stale
==>
begin
  undefine credit_seen;
  credit_stale := false;
  canonical();
end;

-- ----------------------------------------------------------------
-- Resets
-- ----------------------------------------------------------------

-- Core reset or march test: a traffic reset of every slice and the top.
rule "traffic reset"
  resets_left > 0 & !core_in_reset
==>
begin
  resets_left := resets_left - 1;
  clear_egress();
  cut_short();
  for s : slice_t do
    reset_slice(s, slice[s]);
  endfor;
  calendar_valid := false;
  for c : class_t do
    last_grant[c] := SLICES - 1;
  endfor;
  config_unit := CFG_IDLE;
  egress_reset := true;
  core_in_reset := true;
  canonical();
end;

rule "traffic reset ends"
  core_in_reset
==>
begin
  core_in_reset := false;
end;

rule "fabric reset"
  resets_left > 0 & !fab_in_reset
==>
begin
  resets_left := resets_left - 1;
  cut_short();
  clear_egress();
  fabric_owed := fabric_owed + fabric_free;
  fabric_free := 0;
  credit_seen := credit_count;
  credit_count := 0;
  returned_count := 0;
  discard_pending := false;
  aligned := false;
  realign_pending := false;
  egress_reset := true;
  fab_in_reset := true;
  credit_stale := true;
  canonical();
end;

rule "fabric reset ends"
  fab_in_reset
==>
begin
  fab_in_reset := false;
end;

-- The stretched egress reset outlasts every copy granted before it and the
-- synchronizers of both counts, so the reload reads the settled count.
rule "egress reset ends, grant count reloaded"
  egress_reset & !core_in_reset & !fab_in_reset & !credit_stale & pipeline_idle()
==>
begin
  granted := returned_count;
  egress_reset := false;
  canonical();
end;

-- ----------------------------------------------------------------
-- Ownership
-- ----------------------------------------------------------------

function references (s : slice_t; p : buffer_t) : 0..CLASSES;
var n : 0..CLASSES;
begin
  n := 0;
  for c : class_t do
    for i : slot_t do
      if i < slice[s].queue[c].count then
        if slice[s].queue[c].entry[i].ptr = p then
          n := n + 1;
        endif;
      endif;
    endfor;
  endfor;
  return n;
end;

function residue_bits (s : slice_t; p : buffer_t) : 0..CLASSES;
var n : 0..CLASSES;
begin
  n := 0;
  for c : class_t do
    if slice[s].residue[p][c] then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function writer_owns (s : slice_t; p : buffer_t) : boolean;
begin
  return slice[s].writer.busy & slice[s].writer.ptr = p;
end;

invariant "a free buffer is neither queued nor being written"
  forall s : slice_t do forall p : buffer_t do
    (slice[s].free[p] | !present(s, p)) -> (references(s, p) = 0 & !writer_owns(s, p))
  endforall endforall;

invariant "a buffer that is not free is being written or queued"
  forall s : slice_t do forall p : buffer_t do
    !present(s, p) | slice[s].free[p] | writer_owns(s, p) | references(s, p) > 0
  endforall endforall;

invariant "the residue of a queued buffer names exactly its queues"
  forall s : slice_t do forall p : buffer_t do
    (present(s, p) & !slice[s].free[p] & !writer_owns(s, p))
      -> residue_bits(s, p) = references(s, p)
  endforall endforall;

-- ----------------------------------------------------------------
-- Credits
-- ----------------------------------------------------------------

invariant "fabric buffers are conserved"
  fabric_free + fabric_owed + fabric_held + (sending ? 1 : 0) = FABRIC_BUFFERS;

invariant "the credit count never exceeds the free fabric buffers"
  (egress_reset | credit_stale)
  | credit_available() + pending_copies() <= fabric_free;

-- Once the counts have crossed and no reload is due, the count plus the
-- copies granted and not yet sent equals the free fabric buffers.
invariant "credits are neither lost nor made up"
  (egress_reset | credit_stale | discard_pending)
  | credit_available() + pending_copies() = fabric_free;
