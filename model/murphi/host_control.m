const
  SESSIONS: 2;
  SEQUENCES: 2;
  QUEUE: 2;             -- records in the command queue
  MENU: 5;              -- commands the host can send
  COMMAND_WORDS: 11;    -- 7 + 2 * largest operation count
  REPLY_WORDS: 7;       -- 3 + 2 * largest operation count

  TYPE_COMMAND: 1;
  TYPE_ARP: 2;

  LOCAL_ADDRESS: 0;     -- SCRATCH
  BUS_ADDRESS: 1;       -- answers on the bus
  LATE_ADDRESS: 2;      -- on the bus, answers after the time-out or never
  ABSENT_ADDRESS: 3;    -- refused by the address decode
  RESET_ADDRESS: 4;     -- DOMAINS, eth_tx reset bit

type
  Session: 0..SESSIONS-1;
  Sequence: 0..SEQUENCES-1;
  Source: 0..1;
  Bit: 0..1;
  Value: 0..63;          -- one queue or buffer word, encoded per position
  Address: 0..4;
  Index: 0..31;          -- five-bit buffer and word indices
  Choice: 0..MENU-1;

  Word: record
    start: boolean;
    value: Value;
  end;

  QueueRecord: record
    arp: boolean;
    source: Source;
    session: Session;
    sequence: Sequence;
    choice: Choice;
    data: Bit;
  end;

  ControlState: enum { IDLE, COLLECT, DISPATCH, FETCH_OP, FETCH_DATA, ISSUE, WAIT, STORE, FINISH, EMIT };
  EmitKind: enum { EMIT_ARP, EMIT_REPLY, EMIT_STATUS };
  Target: enum { TARGET_LOCAL, TARGET_BUS };
  Plan: enum { PLAN_OPEN, PLAN_ANSWER, PLAN_SILENT };

  Control: record
    state: ControlState;
    emit_kind: EmitKind;
    command_length: Index;
    record_type: 0..3;
    stored_valid: boolean;
    stored_session: Value;
    stored_sequence: Value;
    stored_count: 0..15;
    command_session: Value;
    command_sequence: Value;
    repeat_hit: boolean;
    op_count: 0..15;
    op_index: 0..15;
    op_failed: boolean;
    op_address: Address;
    op_write: boolean;
    op_wdata: Value;
    target: Target;
    issue_target: Target;
    issue_refused: boolean;
    local_err_q: boolean;
    local_rdata_q: Bit;
    bus_req: boolean;
    bus_pending: boolean;   -- also after its time-out
    bus_held: boolean;
    tx_request: boolean;    -- domain_reset[5]
    local_ack: boolean;
    reply_write: boolean;
    reply_write_index: Index;
    reply_write_data: Value;
    emit_index: Index;
    emit_last: Index;
    emit_go: boolean;
    emit_command_read: Index;
    emit_reply_read: Index;
    op_read: Index;
    held_rdata: Bit;
    scratch: Bit;
    command_buffer: array [0..COMMAND_WORDS-1] of Value;
    reply_buffer: array [0..REPLY_WORDS-1] of Value;
  end;

var
  -- RTL
  control: Control;
  status_pending: boolean;

  -- COMMAND QUEUE
  queue: array [0..QUEUE-1] of QueueRecord;
  queue_count: 0..QUEUE;
  read_position: 0..COMMAND_WORDS;

  -- BUS TARGET AND REPLY QUEUE
  bus_register: Bit;
  bus_pending: boolean;
  bus_address: Address;
  bus_write: boolean;
  bus_data: Bit;
  bus_late: boolean;      -- pending request past its time-out
  late_plan: Plan;        -- the late answer against the next bus operation
  dsp_down: boolean;      -- domain_down[2] in the next cycle
  reply_reset: boolean;
  record_cut: boolean;

  -- HOST
  host_session: Session;
  host_sequence: Sequence;
  host_waiting: boolean;
  host_command: QueueRecord;

  -- SPECIFICATION
  collected: QueueRecord;
  expected: array [0..13] of Value;
  expected_last: Index;
  expected_new: boolean;
  spec_bus: Bit;
  spec_scratch: Bit;
  spec_stored_valid: boolean;
  spec_stored_session: Session;
  spec_stored_sequence: Sequence;
  spec_stored_count: 0..15;
  spec_stored_reply: array [0..REPLY_WORDS-1] of Value;

-- COMMAND MENU
function operation_count(choice: Choice): 0..15;
begin
  if choice <= 1 | choice = 4 then return 1; else return 2; end;
end;

function operation_address(choice: Choice; k: 0..1): Address;
begin
  switch choice
  case 0, 1: return BUS_ADDRESS;
  case 2:    if k = 0 then return LATE_ADDRESS; else return BUS_ADDRESS; end;
  case 3:    if k = 0 then return LOCAL_ADDRESS; else return ABSENT_ADDRESS; end;
  else       return RESET_ADDRESS;
  end;
end;

function on_bus(address: Address): boolean;
begin
  return address = BUS_ADDRESS | address = LATE_ADDRESS;
end;

function operation_write(choice: Choice; k: 0..1): boolean;
begin
  switch choice
  case 0: return true;
  case 1: return false;
  case 2: return k = 1;
  case 3: return k = 0;
  else    return true;
  end;
end;

-- Queue words: header (type and source), source MAC low, IP, port and length,
-- then the payload words count, session, sequence and the operations.
function record_words(r: QueueRecord): Index;
begin
  if r.arp then return 3; else return 7 + 2 * operation_count(r.choice); end;
end;

function record_word(r: QueueRecord; i: Index): Value;
var
  k: 0..1;
begin
  if i = 0 then
    if r.arp then return 2 * TYPE_ARP + r.source; else return 2 * TYPE_COMMAND + r.source; end;
  elsif i <= 3 then
    return r.source;
  elsif i = 4 then
    return operation_count(r.choice);
  elsif i = 5 then
    return r.session;
  elsif i = 6 then
    return r.sequence;
  else
    k := (i - 7) / 2;
    if (i - 7) % 2 = 0 then
      return (operation_write(r.choice, k) ? 8 : 0) + operation_address(r.choice, k);
    else
      return operation_write(r.choice, k) ? r.data : 0;
    end;
  end;
end;

-- SPECIFICATION
-- The reply that the interface note gives for the record just collected,
-- executed at once on the specification's registers. A late answer still
-- owed holds the first bus operation, which then goes out or, under
-- PLAN_SILENT, fails without reaching the bus.
procedure specify(r: QueueRecord);
var
  failed: boolean;
  held: boolean;
  result: 0..2;
  data: Bit;
  address: Address;
  count: 0..15;
begin
  undefine expected;
  expected[1] := r.source;
  expected[2] := r.source;
  expected[3] := r.source;
  if r.arp then
    expected[0] := 3;
    expected_last := 3;
    return;
  end;
  expected_new := !(spec_stored_valid & spec_stored_session = r.session &
                    spec_stored_sequence = r.sequence);
  if expected_new then
    count := operation_count(r.choice);
  else
    count := spec_stored_count;
  end;
  expected_last := 9 + 2 * count;
  expected[0] := expected_last;
  expected[4] := r.source;
  expected[5] := 0;
  expected[6] := 0;

  if expected_new then
    failed := false;
    held := bus_pending & bus_late;
    for k: 0..1 do
      if k < count then
        address := operation_address(r.choice, k);
        data := 0;
        if failed then
          result := 2;
        elsif address = LATE_ADDRESS | address = ABSENT_ADDRESS |
              (on_bus(address) & held & late_plan = PLAN_SILENT) then
          result := 1;
          failed := true;
        else
          result := 0;
          if operation_write(r.choice, k) then
            if address = BUS_ADDRESS then spec_bus := r.data;
            elsif address = LOCAL_ADDRESS then spec_scratch := r.data;
            end;
          else
            data := (address = BUS_ADDRESS) ? spec_bus : spec_scratch;
          end;
        end;
        expected[10 + 2 * k] := 16 * result + (operation_write(r.choice, k) ? 8 : 0) + address;
        if on_bus(address) then held := false; end;
        expected[11 + 2 * k] := data;
      end;
    end;
    expected[7] := r.session;
    expected[8] := r.sequence;
    expected[9] := (failed ? 4 : 0) + count;
    spec_stored_valid := true;
    spec_stored_session := r.session;
    spec_stored_sequence := r.sequence;
    spec_stored_count := count;
    undefine spec_stored_reply;
    for i: 0..REPLY_WORDS-1 do
      if i < 3 + 2 * count then spec_stored_reply[i] := expected[7 + i]; end;
    end;
  else
    for i: 0..REPLY_WORDS-1 do
      if i < 3 + 2 * count then expected[7 + i] := spec_stored_reply[i]; end;
    end;
    expected[9] := expected[9] + 16;
  end;
end;

procedure specify_status();
begin
  undefine expected;
  expected[0] := 9;
  for i: 1..9 do expected[i] := 0; end;
  expected_last := 9;
end;

-- RESET VALUES
procedure clear_operation(var c: Control);
begin
  undefine c.op_count;
  undefine c.op_index;
  undefine c.op_failed;
  undefine c.op_address;
  undefine c.bus_held;
  undefine c.op_write;
  undefine c.op_wdata;
  undefine c.target;
  undefine c.issue_target;
  undefine c.issue_refused;
  undefine c.local_err_q;
  undefine c.local_rdata_q;
  undefine c.held_rdata;
  undefine c.op_read;
  undefine c.emit_command_read;
  undefine c.emit_reply_read;
  undefine c.command_session;
  undefine c.command_sequence;
  undefine c.repeat_hit;
  undefine c.emit_index;
  undefine c.emit_last;
  undefine c.record_type;
  undefine c.command_length;
  undefine c.emit_kind;
end;

startstate "power-on"
begin
  undefine control;
  control.state := IDLE;
  clear_operation(control);
  control.stored_valid := false;
  control.bus_req := false;
  control.bus_pending := false;
  control.tx_request := false;
  control.local_ack := false;
  control.reply_write := false;
  control.emit_go := false;
  control.scratch := 0;
  status_pending := false;

  undefine queue;
  queue_count := 0;
  read_position := 0;

  bus_register := 0;
  bus_pending := false;
  undefine bus_address;
  undefine bus_write;
  undefine bus_data;
  bus_late := false;
  late_plan := PLAN_OPEN;
  dsp_down := false;
  reply_reset := false;
  record_cut := false;

  host_session := 0;
  host_sequence := 0;
  host_waiting := false;
  undefine host_command;

  undefine collected;
  undefine expected;
  undefine expected_last;
  undefine expected_new;
  spec_bus := 0;
  spec_scratch := 0;
  spec_stored_valid := false;
  undefine spec_stored_session;
  undefine spec_stored_sequence;
  undefine spec_stored_count;
  undefine spec_stored_reply;
end;

-- ENVIRONMENT INPUTS
-- choice is the environment's input for the cycle: a queue word shown (1),
-- the plan for an owed late answer (1 answer, 2 silent), a bus answer (1)
-- or time-out (2), or room in the reply queue (1). late is a late answer
-- to a timed-out request. Gaps in the queue words matter only in IDLE, and
-- bus and room waits only delay, so the other states take their input at once.
-- While a late answer is owed, no status event, eth_rx reset or new host
-- run comes, and the host sends only bus commands. None of them reads or
-- writes the hold.
function owes_late_answer(): boolean;
begin
  return bus_pending & bus_late;
end;

function collected_uses_bus(): boolean;
begin
  if collected.arp | (spec_stored_valid & spec_stored_session = collected.session &
                      spec_stored_sequence = collected.sequence) then
    return false;
  end;
  return exists k: 0..1 do k < operation_count(collected.choice) &
                            on_bus(operation_address(collected.choice, k)) end;
end;

function input_allowed(choice: 0..2; late: boolean): boolean;
begin
  if late then
    if !owes_late_answer() then return false; end;
    switch control.state
    case IDLE:
      return late_plan = PLAN_OPEN & choice = 0 & queue_count = 0;
    case WAIT:
      return late_plan != PLAN_SILENT & choice = 0 & control.target = TARGET_BUS & control.bus_held;
    else
      return false;
    end;
  end;

  switch control.state
  case IDLE:
    return (choice = 0 & (queue_count = 0 | status_pending)) | (choice = 1 & queue_count > 0);
  case COLLECT:
    return choice = (queue_count > 0 ? 1 : 0);
  case DISPATCH:
    if owes_late_answer() & collected_uses_bus() then return choice != 0; end;
    return choice = 0;
  case WAIT:
    if control.target = TARGET_BUS & control.bus_held & owes_late_answer() then
      return late_plan != PLAN_ANSWER & choice = 2;
    end;
    if control.target = TARGET_BUS & control.bus_held & control.bus_pending then
      return choice = 2;
    end;
    if control.target = TARGET_BUS & bus_pending & !bus_late then
      return choice = (bus_address = BUS_ADDRESS ? 1 : 2);
    end;
    return choice = 0;
  case EMIT:
    return choice = (!control.emit_go & !reply_reset ? 1 : 0);
  else
    return choice = 0;
  end;
end;

-- Records that reach the queue while the block executes have the same
-- future whichever cycle they arrive in, so they arrive in WAIT.
function arrival_allowed(): boolean;
begin
  return control.state = IDLE | control.state = WAIT;
end;

-- HOST AND LINK
procedure push(r: QueueRecord);
begin
  queue[queue_count] := r;
  queue_count := queue_count + 1;
end;

ruleset choice: Choice; data: Bit do
  rule "host sends a new command"
    !host_waiting & queue_count < QUEUE & arrival_allowed() & (data = 1 | choice = 0) &
    (choice <= 2 | !owes_late_answer())
  ==>
  begin
    host_sequence := (host_sequence + 1) % SEQUENCES;
    host_command.arp := false;
    host_command.source := host_session;
    host_command.session := host_session;
    host_command.sequence := host_sequence;
    host_command.choice := choice;
    host_command.data := data;
    host_waiting := true;
    push(host_command);
  end;
end;

rule "host resends its command"
  host_waiting & queue_count < QUEUE & arrival_allowed()
==>
begin
  push(host_command);
end;

-- A host that breaks the resend rule: the stored pair again, with
-- another operation count. Such a record is always a repeat, so one
-- command of each count stands for all, and it arrives while its
-- original executes.
rule "host reuses its stored pair"
  queue_count < QUEUE & host_waiting & control.state = WAIT &
  spec_stored_valid & spec_stored_session = host_command.session &
  spec_stored_sequence = host_command.sequence
==>
var
  r: QueueRecord;
begin
  r := host_command;
  r.choice := operation_count(host_command.choice) = 1 ? 3 : 1;
  r.data := 1;
  push(r);
end;

rule "host starts a new run"
  host_session + 1 < SESSIONS & !owes_late_answer()
==>
begin
  host_session := host_session + 1;
  host_sequence := 0;
  host_waiting := false;
  undefine host_command;
end;

ruleset source: Source do
  rule "ARP request arrives"
    queue_count < QUEUE & (control.state = IDLE | control.state = COLLECT) & !(exists i: 0..QUEUE-1 do i < queue_count & queue[i].arp end)
  ==>
  var
    r: QueueRecord;
  begin
    undefine r;
    r.arp := true;
    r.source := source;
    push(r);
  end;
end;

rule "status event"
  !status_pending & control.state = IDLE & queue_count = 0 & !owes_late_answer()
==>
begin
  status_pending := true;
end;

rule "eth_rx reset"
  queue_count > 0 & (control.state = IDLE | control.state = COLLECT) & !owes_late_answer()
==>
begin
  undefine queue;
  queue_count := 0;
  read_position := 0;
end;

rule "eth_tx reset asserts"
  !reply_reset & control.state = EMIT & !control.tx_request
==>
begin
  reply_reset := true;
  record_cut := control.state = EMIT & control.emit_go;
end;

-- The requested reset reaches the reply queue within 15 of the 16 cycles
-- of domain_reset[5], and the queue is released only after the request.
rule "requested eth_tx reset reaches the reply queue"
  control.tx_request & !reply_reset & control.state = EMIT
==>
begin
  cover !control.emit_go "own eth_tx reset during the room wait";
  assert !control.emit_go "reply cut by its own eth_tx reset";
  reply_reset := true;
end;

rule "eth_tx reset request ends"
  control.tx_request & reply_reset & control.state = EMIT
==>
begin
  control.tx_request := false;
end;

rule "eth_tx reset releases"
  reply_reset & control.state = EMIT & !control.tx_request
==>
begin
  reply_reset := false;
end;

-- A dsp reset clears every dsp register and drops the owed answer. It
-- matters only while an answer is owed, and IDLE gives the same futures.
rule "dsp reset"
  owes_late_answer() & control.state = IDLE & queue_count = 0 & !dsp_down
==>
begin
  cover control.bus_pending "dsp reset ends the wait";
  dsp_down := true;
  bus_pending := false;
  bus_late := false;
  undefine bus_address;
  undefine bus_write;
  undefine bus_data;
  bus_register := 0;
  spec_bus := 0;
end;

-- CLOCK
ruleset choice: 0..2; late: boolean do
  rule "clock"
    input_allowed(choice, late)
  ==>
  var
    c: Control;
    n: Control;
    cmd_empty: boolean;
    word: Word;
    command_word: Value;
    done: boolean;
    done_err: boolean;
    done_rdata: Bit;
    bus_ack: boolean;
    timeout: boolean;
    decode_target: Target;
    decode_refused: boolean;
    local_err: boolean;
    local_rdata: Bit;
    emit_word: Value;
    repeat_now: boolean;
    local_write: boolean;
  begin
    c := control;
    n := control;
    n.bus_req := false;
    n.local_ack := false;
    n.reply_write := false;

    -- QUEUE WORD
    cmd_empty := !((c.state = IDLE | c.state = COLLECT) & choice = 1 & queue_count > 0);
    undefine word;
    if !cmd_empty then
      word.start := read_position = 0;
      word.value := record_word(queue[0], read_position);
    end;

    -- BUS COMPLETION
    done := false;
    done_err := false;
    done_rdata := 0;
    bus_ack := late | (c.state = WAIT & c.target = TARGET_BUS & choice = 1);
    timeout := c.state = WAIT & c.target = TARGET_BUS & choice = 2;
    if c.state = WAIT then
      if c.target = TARGET_LOCAL then
        done := c.local_ack;
        done_err := c.op_failed | c.issue_refused | c.local_err_q;
        done_rdata := c.local_rdata_q;
      else
        done := (bus_ack & !c.bus_held) | timeout;
        done_err := c.bus_held | !bus_ack;
        if bus_ack & !bus_write then done_rdata := bus_register; end;
      end;
    end;

    -- ADDRESS DECODE
    if c.state = FETCH_DATA then
      decode_target := on_bus(c.op_address) ? TARGET_BUS : TARGET_LOCAL;
      decode_refused := c.op_address = ABSENT_ADDRESS | (on_bus(c.op_address) & dsp_down);
    end;
    if c.state = ISSUE then
      local_err := c.op_address != LOCAL_ADDRESS & c.op_address != RESET_ADDRESS;
      local_rdata := (c.op_address = LOCAL_ADDRESS) ? c.scratch : 0;
    end;

    -- CONTROL SEQUENCE
    switch c.state
    case IDLE:
      cover late "late answer in IDLE";
      if !cmd_empty then
        if word.start then
          n.state := COLLECT;
          n.record_type := word.value / 2;
          n.command_length := 1;
          collected := queue[0];
        end;
      elsif status_pending then
        n.state := EMIT;
        n.emit_kind := EMIT_STATUS;
        n.emit_index := 0;
        n.emit_last := 9;
        status_pending := false;
        specify_status();
      end;

    case COLLECT:
      if !cmd_empty then
        if word.start then
          n.record_type := word.value / 2;
          n.command_length := 1;
          collected := queue[0];
        else
          n.command_length := c.command_length + 1;
          if c.command_length = 4 then n.op_count := word.value; end;
          if c.command_length = 5 then n.command_session := word.value; end;
          if c.command_length = 6 then n.command_sequence := word.value; end;
          if (c.record_type = TYPE_ARP & c.command_length = 2) |
             (c.record_type = TYPE_COMMAND & c.command_length >= 8 &
              c.command_length = 6 + 2 * c.op_count) then
            n.state := DISPATCH;
          end;
        end;
      end;

    case DISPATCH:
      n.emit_index := 0;
      n.op_index := 0;
      n.op_read := 7;
      n.op_failed := false;
      if choice != 0 then late_plan := (choice = 1 ? PLAN_ANSWER : PLAN_SILENT); end;
      specify(collected);
      if c.record_type = TYPE_ARP then
        n.state := EMIT;
        n.emit_kind := EMIT_ARP;
        n.emit_last := 3;
      else
        n.emit_kind := EMIT_REPLY;
        n.emit_last := 9 + 2 * c.op_count;
        repeat_now := c.stored_valid & c.stored_session = c.command_session &
                      c.stored_sequence = c.command_sequence;
        n.repeat_hit := repeat_now;
        assert repeat_now = !expected_new "repeat rule";
        if repeat_now then
          cover c.op_count != c.stored_count "repeat with another count";
          n.state := EMIT;
          n.op_count := c.stored_count;
          n.emit_last := 9 + 2 * c.stored_count;
        else
          n.state := FETCH_OP;
          n.stored_valid := false;
          undefine n.stored_session;
          undefine n.stored_sequence;
          undefine n.reply_buffer;
          n.reply_write := true;
          n.reply_write_index := 0;
          n.reply_write_data := c.command_session;
        end;
      end;

    case FETCH_OP:
      command_word := c.command_buffer[c.op_read];
      n.op_read := c.op_read + 1;
      n.op_address := command_word % 8;
      n.op_write := command_word >= 8;
      n.state := FETCH_DATA;
      if c.op_index = 0 then
        n.reply_write := true;
        n.reply_write_index := 1;
        n.reply_write_data := c.command_sequence;
      end;

    case FETCH_DATA:
      n.op_wdata := c.command_buffer[c.op_read];
      n.issue_target := decode_target;
      n.issue_refused := decode_refused;
      n.state := ISSUE;

    case ISSUE:
      n.local_err_q := local_err;
      n.local_rdata_q := local_rdata;
      n.target := c.issue_target;
      n.bus_held := false;
      n.state := WAIT;
      if c.op_failed | c.issue_refused then
        n.local_ack := true;
        n.target := TARGET_LOCAL;
      elsif c.issue_target = TARGET_LOCAL then
        n.local_ack := true;
      elsif c.bus_pending then
        n.bus_held := true;
      else
        n.bus_req := true;
      end;

    case WAIT:
      cover late "late answer while held";
      cover done & c.bus_held "held operation ends without the bus";
      if !done & c.bus_held & !c.bus_pending then
        cover true "held request goes out";
        n.bus_held := false;
        n.bus_req := true;
      end;
      if done & c.bus_held then late_plan := PLAN_OPEN; end;
      if done then
        n.reply_write := true;
        n.reply_write_index := 3 + 2 * c.op_index;
        n.reply_write_data := 16 * (c.op_failed ? 2 : (done_err ? 1 : 0)) + (c.op_write ? 8 : 0) + c.op_address;
        if done_err then n.op_failed := true; end;
        n.held_rdata := done_err ? 0 : done_rdata;
        n.state := STORE;
      end;

    case STORE:
      n.reply_write := true;
      n.reply_write_index := 4 + 2 * c.op_index;
      n.reply_write_data := (c.op_failed | c.op_write) ? 0 : c.held_rdata;
      if c.op_index + 1 = c.op_count then
        n.state := FINISH;
      else
        n.op_index := c.op_index + 1;
        n.op_read := c.op_read + 1;
        n.state := FETCH_OP;
      end;

    case FINISH:
      n.reply_write := true;
      n.reply_write_index := 2;
      n.reply_write_data := (c.op_failed ? 4 : 0) + c.op_count;
      n.stored_valid := true;
      n.stored_session := c.command_session;
      n.stored_sequence := c.command_sequence;
      n.stored_count := c.op_count;
      n.state := EMIT;

    case EMIT:
      if !c.emit_go then
        n.emit_go := choice = 1 & !c.tx_request;
        assert !(n.emit_go & reply_reset) "reply started while its queue is in reset";
      else
        -- emitted word, picked by kind and index
        if c.emit_index = 0 then
          switch c.emit_kind
          case EMIT_ARP:   emit_word := 3;
          case EMIT_REPLY: emit_word := 9 + 2 * c.op_count;
          else             emit_word := 9;
          end;
        elsif c.emit_kind = EMIT_STATUS then
          emit_word := 0;
        elsif c.emit_index = 1 then
          emit_word := c.command_buffer[c.emit_command_read] % 2;
        elsif c.emit_kind = EMIT_ARP | c.emit_index <= 4 then
          emit_word := c.command_buffer[c.emit_command_read];
        elsif c.emit_index <= 6 then
          emit_word := 0;
        else
          emit_word := c.reply_buffer[c.emit_reply_read];
          if c.repeat_hit & c.emit_index = 9 then emit_word := emit_word + 16; end;
        end;

        -- reply queue
        if !reply_reset then
          assert emit_word = expected[c.emit_index] "reply word differs from the specification";
          if c.emit_index = c.emit_last then
            assert c.emit_last = expected_last "reply length differs from the specification";
            if !record_cut & c.emit_kind = EMIT_REPLY & host_waiting &
               expected[7] = host_command.session & expected[8] = host_command.sequence then
              host_waiting := false;
            end;
            record_cut := false;
          end;
        elsif c.emit_index = c.emit_last then
          record_cut := false;
        end;

        n.emit_index := c.emit_index + 1;
        n.emit_command_read := c.emit_index;
        n.emit_reply_read := (c.emit_index + 26) % 32;
        if c.emit_index = c.emit_last then
          n.emit_go := false;
          n.state := IDLE;
          clear_operation(n);
          undefine collected;
          undefine expected;
          undefine expected_last;
          undefine expected_new;
          late_plan := PLAN_OPEN;
        end;
      end;
    end;

    -- BUFFER WRITES
    if !cmd_empty & (word.start | c.state = COLLECT) then
      if word.start then
        undefine n.command_buffer;
        n.command_buffer[0] := word.value;
      else
        n.command_buffer[c.command_length] := word.value;
      end;
    end;
    if c.reply_write then
      n.reply_buffer[c.reply_write_index] := c.reply_write_data;
    end;

    -- LOCAL WRITE
    local_write := c.state = WAIT & c.target = TARGET_LOCAL & c.local_ack & !c.local_err_q &
                   c.op_write & !c.op_failed & !c.issue_refused;
    if local_write & c.op_address = LOCAL_ADDRESS then
      n.scratch := c.op_wdata;
    end;
    if local_write & c.op_address = RESET_ADDRESS & c.op_wdata = 1 then
      n.tx_request := true;
    end;

    -- BUS PENDING
    if c.bus_req then
      n.bus_pending := true;
    elsif bus_ack | dsp_down then
      n.bus_pending := false;
    end;
    dsp_down := false;

    -- BUS TARGET
    if bus_ack then
      if bus_write then bus_register := bus_data; end;
      bus_pending := false;
      bus_late := false;
      undefine bus_address;
      undefine bus_write;
      undefine bus_data;
    elsif timeout & !c.bus_held then
      bus_late := true;
    end;
    if late then
      late_plan := PLAN_OPEN;
    end;
    if c.bus_req then
      assert !bus_pending "bus request while one is pending";
      bus_pending := true;
      bus_address := c.op_address;
      bus_write := c.op_write;
      bus_data := c.op_wdata;
    end;

    -- QUEUE POP
    if !cmd_empty then
      read_position := read_position + 1;
      if read_position = record_words(queue[0]) then
        for i: 0..QUEUE-1 do
          if i + 1 < queue_count then queue[i] := queue[i + 1]; end;
        end;
        queue_count := queue_count - 1;
        undefine queue[queue_count];
        read_position := 0;
      end;
    end;

    control := n;
  end;
end;

-- PROPERTIES
invariant "written data kept"
  control.state = IDLE -> (bus_register = spec_bus & control.scratch = spec_scratch);

liveness "host gets its reply"
  !host_waiting;
