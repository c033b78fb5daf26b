const
  HOSTS: 1;
  SESSIONS: 2;
  SEQUENCES: 4;
  VALUES: 2;
  WIRE: 2;              -- frames in flight each way
  QUEUE: 2;             -- command queue, in commands
  REPLY_QUEUE: 1;
  REORDER: false;       -- frames may overtake each other on the link

type
  Host: 0..HOSTS-1;
  Session: 0..SESSIONS-1;
  Sequence: 0..SEQUENCES-1;
  Value: 0..VALUES-1;
  Operation: enum { READ, WRITE };

  Command: record
    session: Session;
    sequence: Sequence;
    operation: Operation;
    value: Value;         -- write data
  end;

  Reply: record
    session: Session;
    sequence: Sequence;
    operation: Operation;
    data: Value;          -- read data
    repeat: boolean;
  end;

  WireSlot: 0..WIRE-1;
  WireCount: 0..WIRE;
  QueueSlot: 0..QUEUE-1;
  QueueCount: 0..QUEUE;
  ReplySlot: 0..REPLY_QUEUE-1;
  ReplyCount: 0..REPLY_QUEUE;

  HostPhase: enum { HOST_IDLE, HOST_WAITING };
  ExecutorPhase: enum { EXECUTOR_IDLE, EXECUTING, EMITTING };

var
  -- HOSTS
  host: array [Host] of record
    phase: HostPhase;
    session: Session;
    sequence: Sequence;
    command: Command;
    known: Value;         -- last write whose reply was accepted
    known_valid: boolean;
  end;

  -- LINK
  to_device: array [WireSlot] of Command;
  to_device_count: WireCount;
  to_host: array [WireSlot] of Reply;
  to_host_count: WireCount;

  -- DEVICE
  queue: array [QueueSlot] of Command;
  queue_count: QueueCount;
  executor: record
    phase: ExecutorPhase;
    command: Command;
    reply: Reply;
  end;
  stored: record
    valid: boolean;
    session: Session;
    sequence: Sequence;
    reply: Reply;
  end;
  register: array [Host] of Value;
  reply_queue: array [ReplySlot] of Reply;
  reply_count: ReplyCount;

  -- GHOSTS
  executed: array [Session] of array [Sequence] of boolean;
  finished: array [Session] of array [Sequence] of boolean;   -- accepted or abandoned by its host

function owner(session: Session): Host;
begin
  return session % HOSTS;
end;

-- LIST HELPERS
procedure take_command(slot: WireSlot);
begin
  for i: WireSlot do
    if i >= slot & i + 1 < to_device_count then
      to_device[i] := to_device[i + 1];
    end;
  end;
  to_device_count := to_device_count - 1;
  undefine to_device[to_device_count];
end;

procedure take_reply(slot: WireSlot);
begin
  for i: WireSlot do
    if i >= slot & i + 1 < to_host_count then
      to_host[i] := to_host[i + 1];
    end;
  end;
  to_host_count := to_host_count - 1;
  undefine to_host[to_host_count];
end;

procedure send(h: Host);
begin
  to_device[to_device_count] := host[h].command;
  to_device_count := to_device_count + 1;
end;

startstate "power-on"
begin
  for h: Host do
    host[h].phase := HOST_IDLE;
    host[h].session := h;
    host[h].sequence := 0;
    undefine host[h].command;
    undefine host[h].known;
    host[h].known_valid := false;
    register[h] := 0;
  end;
  undefine to_device;
  to_device_count := 0;
  undefine to_host;
  to_host_count := 0;
  undefine queue;
  queue_count := 0;
  executor.phase := EXECUTOR_IDLE;
  undefine executor.command;
  undefine executor.reply;
  stored.valid := false;
  undefine stored.session;
  undefine stored.sequence;
  undefine stored.reply;
  undefine reply_queue;
  reply_count := 0;
  for s: Session do
    for q: Sequence do
      executed[s][q] := false;
      finished[s][q] := true;
    end;
  end;
end;

-- HOST
ruleset h: Host; operation: Operation; value: Value do
  rule "host sends a new command"
    host[h].phase = HOST_IDLE & to_device_count < WIRE & (operation = WRITE | value = 0)
  ==>
  begin
    host[h].sequence := (host[h].sequence + 1) % SEQUENCES;
    host[h].command.session := host[h].session;
    host[h].command.sequence := host[h].sequence;
    host[h].command.operation := operation;
    if operation = WRITE then
      host[h].command.value := value;
    else
      undefine host[h].command.value;
    end;
    host[h].phase := HOST_WAITING;
    executed[host[h].session][host[h].sequence] := false;
    finished[host[h].session][host[h].sequence] := false;
    send(h);
  end;
end;

ruleset h: Host do
  rule "host resends its command"
    host[h].phase = HOST_WAITING & to_device_count < WIRE
  ==>
  begin
    send(h);
  end;

  rule "host starts a new run"
    host[h].session + HOSTS < SESSIONS
  ==>
  begin
    if host[h].phase = HOST_WAITING then
      finished[host[h].session][host[h].sequence] := true;
    end;
    host[h].session := host[h].session + HOSTS;
    host[h].sequence := 0;
    host[h].phase := HOST_IDLE;
    undefine host[h].command;
    undefine host[h].known;
    host[h].known_valid := false;
  end;
end;

-- Every reply that reaches a host is either the answer to its outstanding
-- command or a copy of the answer to one it has already finished.
ruleset slot: WireSlot; keep: boolean do
  rule "host takes a reply"
    slot < to_host_count & (slot = 0 | REORDER) & (!keep | to_host_count < WIRE)
  ==>
  var
    reply: Reply;
    h: Host;
  begin
    reply := to_host[slot];
    h := owner(reply.session);
    if keep then
      to_host[to_host_count] := reply;
      to_host_count := to_host_count + 1;
    end;
    take_reply(slot);

    if host[h].phase = HOST_WAITING & reply.session = host[h].session &
       reply.sequence = host[h].sequence then
      assert executed[reply.session][reply.sequence] "reply accepted for a command that never executed";
      assert reply.operation = host[h].command.operation "reply does not match its command";
      if reply.operation = WRITE then
        host[h].known := host[h].command.value;
        host[h].known_valid := true;
      elsif host[h].known_valid then
        assert reply.data = host[h].known "read returns a value other than the last accepted write";
      end;
      finished[reply.session][reply.sequence] := true;
      host[h].phase := HOST_IDLE;
    elsif !finished[reply.session][reply.sequence] then
      error "reply to a command that its host has not finished";
    end;
  end;
end;

-- LINK
ruleset slot: WireSlot; keep: boolean do
  rule "link delivers a command"
    slot < to_device_count & (slot = 0 | REORDER) & (!keep | to_device_count < WIRE)
  ==>
  var
    command: Command;
  begin
    command := to_device[slot];
    if keep then
      to_device[to_device_count] := command;
      to_device_count := to_device_count + 1;
    end;
    take_command(slot);
    if queue_count < QUEUE then
      queue[queue_count] := command;
      queue_count := queue_count + 1;
    end;
  end;
end;

ruleset slot: WireSlot do
  rule "link loses a command"
    slot < to_device_count
  ==>
  begin
    take_command(slot);
  end;

  rule "link loses a reply"
    slot < to_host_count
  ==>
  begin
    take_reply(slot);
  end;
end;

-- DEVICE
ruleset slot: QueueSlot do
  rule "device takes a command"
    executor.phase = EXECUTOR_IDLE & slot < queue_count & slot = 0
  ==>
  var
    command: Command;
  begin
    command := queue[slot];
    for i: QueueSlot do
      if i >= slot & i + 1 < queue_count then
        queue[i] := queue[i + 1];
      end;
    end;
    queue_count := queue_count - 1;
    undefine queue[queue_count];

    executor.command := command;
    if stored.valid & stored.session = command.session & stored.sequence = command.sequence then
      executor.reply := stored.reply;
      executor.reply.repeat := true;
      executor.phase := EMITTING;
    else
      stored.valid := false;
      undefine stored.session;
      undefine stored.sequence;
      undefine stored.reply;
      executor.phase := EXECUTING;
    end;
  end;
end;

rule "device executes a command"
  executor.phase = EXECUTING
==>
var
  h: Host;
begin
  alias command: executor.command do
    h := owner(command.session);
    assert !executed[command.session][command.sequence] "command executed twice";
    executed[command.session][command.sequence] := true;

    executor.reply.session := command.session;
    executor.reply.sequence := command.sequence;
    executor.reply.operation := command.operation;
    executor.reply.repeat := false;
    if command.operation = WRITE then
      register[h] := command.value;
      undefine executor.reply.data;
    else
      executor.reply.data := register[h];
    end;

    stored.valid := true;
    stored.session := command.session;
    stored.sequence := command.sequence;
    stored.reply := executor.reply;
    executor.phase := EMITTING;
  end;
end;

rule "device queues its reply"
  executor.phase = EMITTING & reply_count < REPLY_QUEUE
==>
begin
  reply_queue[reply_count] := executor.reply;
  reply_count := reply_count + 1;
  undefine executor.command;
  undefine executor.reply;
  executor.phase := EXECUTOR_IDLE;
end;

rule "reply leaves the device"
  reply_count > 0 & to_host_count < WIRE
==>
begin
  to_host[to_host_count] := reply_queue[0];
  to_host_count := to_host_count + 1;
  for i: ReplySlot do
    if i + 1 < reply_count then
      reply_queue[i] := reply_queue[i + 1];
    end;
  end;
  reply_count := reply_count - 1;
  undefine reply_queue[reply_count];
end;

-- QUEUE RESETS
rule "eth_rx reset empties the command queue"
  queue_count > 0
==>
begin
  undefine queue;
  queue_count := 0;
end;

rule "eth_tx reset empties the reply queue"
  reply_count > 0
==>
begin
  undefine reply_queue;
  reply_count := 0;
end;

-- PROPERTIES
invariant "accepted write kept"
  forall h: Host do
    host[h].known_valid ->
      (register[h] = host[h].known |
       (host[h].phase = HOST_WAITING & host[h].command.operation = WRITE &
        register[h] = host[h].command.value))
  end;

-- With sequences modulo SEQUENCES, no frame may outlive the reuse of its
-- sequence number, or the model would confuse two commands.
function recent(session: Session; sequence: Sequence): boolean;
begin
  return session != host[owner(session)].session |
         sequence = host[owner(session)].sequence |
         sequence = (host[owner(session)].sequence + SEQUENCES - 1) % SEQUENCES;
end;

invariant "frames at most one command old"
  REORDER |
  ((forall i: WireSlot do i < to_device_count -> recent(to_device[i].session, to_device[i].sequence) end) &
   (forall i: QueueSlot do i < queue_count -> recent(queue[i].session, queue[i].sequence) end) &
   (forall i: WireSlot do i < to_host_count -> recent(to_host[i].session, to_host[i].sequence) end));

liveness "host finishes its command"
  forall h: Host do host[h].phase = HOST_IDLE end;
