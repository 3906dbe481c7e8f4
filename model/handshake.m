-- Handshake of one association index between two clients, the slice and one server.

const
  CAP: 2;                 -- messages per network channel
  NSTAG: 3;               -- server local tags
  MAX_LOSS: 1;
  MAX_DUP: 1;
  HOLD_SLOTS: 2;          -- hold buffer, held and generated packets together
  GEN_RESERVE: 1;         -- slots that held packets may not take
  PIPE_SLOTS: 2;          -- packet path toward the server (egress buffer)
  CLIENT_B: false;        -- second client on the same index
  ATTACKER: false;        -- one COOKIE-ECHO forged under a reset-value key
  B_RETRANSMITS: true;    -- client B retransmits (otherwise it gives up)
  RESETS: 0;              -- clk domain resets
  KEY_WRITES: 0;          -- rewrite of key 1, then switch to it

  -- design rules (false reproduces the counterexamples in README.rst)
  RULE_ATTEMPT: true;             -- server replies of an older attempt are ignored
  RULE_KEY_VALID: true;           -- an invalid key never signs or verifies
  RULE_HOLD_RESERVE: true;        -- held packets leave GEN_RESERVE slots free
  RULE_SWEEP_ECHOED: true;        -- the sweep also frees ECHOED records
  RULE_ORPHAN_SHUTDOWN_ACK: true; -- SHUTDOWN-ACK without record gets SHUTDOWN-COMPLETE(T)
  ECHO_ONCE_PER_ATTEMPT: true;    -- a server INIT-ACK is accepted only in PENDING
  RELEASE_AFTER_ECHO: true;       -- held packets wait until the COOKIE-ECHO has left
  NEW_TAGS_AFTER_RESET: true;     -- the reset epoch makes tags after a clk domain reset new

type
  ClientId: 0..3;         -- 1 client A, 2 client B, 3 attacker
  TagCheck: 0..2*RESETS+2;  -- slice tag T of the index, client c gets c + 2 x epoch
  Attempt: 0..3;
  STag: 0..NSTAG;
  Seq: 0..2;
  Ahead: 0..HOLD_SLOTS+PIPE_SLOTS;

  Kind: enum { M_NONE, M_INIT, M_INIT_ACK, M_COOKIE_ECHO, M_COOKIE_ACK, M_DATA,
               M_SHUTDOWN, M_SHUTDOWN_ACK, M_SHUTDOWN_COMPLETE, M_ABORT };
  KeyVal: enum { K_ZERO, K_PART, K_ONE, K_TWO };
  CState: enum { C_CLOSED, C_WAIT, C_ECHOED, C_ESTAB, C_SHUT, C_DONE };
  RState: enum { R_FREE, R_PENDING, R_ECHOED, R_OPEN };
  SState: enum { S_ESTAB, S_SHUTACK };

  -- one packet; fields a kind does not use are undefined
  Msg: record
    kind: Kind;
    peer: ClientId;       -- client tag: sender on c2s, receiver on s2c, cookie peer
    tc: TagCheck;         -- slice tag T (c2s vtag, INIT-ACK T, server-side tag low part)
    att: Attempt;         -- server-side tag high part
    stag: STag;           -- server local tag
    tie: STag;            -- server cookie tie tag, 0 none
    kslot: 0..1;          -- slice cookie key index
    kval: KeyVal;         -- slice cookie key contents (MAC)
    old: boolean;         -- slice cookie signed before the last clk domain reset
    seq: Seq;             -- DATA number, or DATA bundled with a COOKIE-ECHO
    tbit: boolean;
    path: ClientId;       -- path handle, the address pair of one client
    ahead: Ahead;         -- ghost: client DATA inside the slice that arrived earlier
  end;

  C2S: scalarset(CAP);
  S2C: scalarset(CAP);
  S2V: scalarset(CAP);
  V2S: scalarset(CAP);

  Key: record val: KeyVal; valid: boolean; end;

var
  -- NETWORK
  c2s: array [C2S] of Msg;
  s2c: array [S2C] of Msg;
  s2v: array [S2V] of Msg;
  v2s: array [V2S] of Msg;
  losses: 0..MAX_LOSS;
  dups: 0..MAX_DUP;

  -- CLIENTS
  client: array [1..2] of record
    st: CState;
    tc: TagCheck;
    kslot: 0..1;
    kval: KeyVal;
    old: boolean;
    sent: Seq;
    echoed: boolean;      -- has sent a COOKIE-ECHO (a restarted client may see late replies)
  end;
  forged: boolean;

  -- SLICE
  rec: record
    st: RState;
    tc: TagCheck;
    client: ClientId;
    stag: STag;
    att: Attempt;
    mark: boolean;
  end;
  echo_left: boolean;
  heldq: array [0..HOLD_SLOTS-1] of Msg;
  held: 0..HOLD_SLOTS;
  genq: array [0..HOLD_SLOTS-1] of Msg;
  gens: 0..HOLD_SLOTS;
  pipe: array [0..PIPE_SLOTS-1] of Msg;
  piped: 0..PIPE_SLOTS;
  keys: array [0..1] of Key;
  cfgkeys: array [0..1] of Key;
  active: 0..1;
  copy_pending: boolean;
  old_live: boolean;      -- cookies signed before the reset are still within their lifetime
  writing: boolean;
  resets: 0..RESETS;
  epoch: 0..RESETS;       -- cfg_clk domain, kept through a clk domain reset
  keywrites: 0..KEY_WRITES;
  switched: boolean;
  a_lost: boolean;        -- client A lost its association to a reset

  -- SERVER, one association slot per path
  srv: array [1..2] of record
    valid: boolean;
    st: SState;
    att: Attempt;
    tc: TagCheck;
    local: STag;
    sent_data: boolean;
  end;
  next_stag: 1..NSTAG;
  srv_got2: boolean;

  -- GHOSTS
  echo_out: boolean;      -- the COOKIE-ECHO of the record's attempt has left the slice

-- CHANNELS

procedure blank(var m: Msg);
begin
  undefine m;
  m.kind := M_NONE;
end;

procedure to_slice(m: Msg);
var done: boolean;
begin
  done := false;
  for i: C2S do
    if !done & c2s[i].kind = M_NONE then c2s[i] := m; done := true; end;
  end;
  assert done "client channel overflow";
end;

procedure to_client(m: Msg);
var done: boolean;
begin
  done := false;
  for i: S2C do
    if !done & s2c[i].kind = M_NONE then s2c[i] := m; done := true; end;
  end;
  assert done "slice to client channel overflow";
end;

procedure to_server(m: Msg);
var done: boolean;
begin
  done := false;
  for i: S2V do
    if !done & s2v[i].kind = M_NONE then s2v[i] := m; done := true; end;
  end;
  assert done "slice to server channel overflow";
end;

procedure from_server(m: Msg);
var done: boolean;
begin
  done := false;
  for i: V2S do
    if !done & v2s[i].kind = M_NONE then v2s[i] := m; done := true; end;
  end;
  assert done "server channel overflow";
end;

function c2s_count(k: Kind; p: ClientId): 0..CAP;
var n: 0..CAP;
begin
  n := 0;
  for i: C2S do
    if c2s[i].kind = k & c2s[i].peer = p then n := n + 1; end;
  end;
  return n;
end;

function c2s_free(): boolean;
begin
  return exists i: C2S do c2s[i].kind = M_NONE end;
end;

function s2c_free(): boolean;
begin
  return exists i: S2C do s2c[i].kind = M_NONE end;
end;

function s2v_free(): boolean;
begin
  return exists i: S2V do s2v[i].kind = M_NONE end;
end;

function v2s_free(): boolean;
begin
  return exists i: V2S do v2s[i].kind = M_NONE end;
end;

function v2s_has(k: Kind): boolean;
begin
  return exists i: V2S do v2s[i].kind = k end;
end;

-- A receiver takes a packet only when the packets it may send in answer have
-- room, so the bounded channels never drop anything by themselves.

function client_room(m: Msg): boolean;
begin
  return (m.kind != M_INIT_ACK & m.kind != M_SHUTDOWN_ACK) | c2s_free();
end;

function server_room(m: Msg): boolean;
begin
  return (m.kind != M_INIT & m.kind != M_COOKIE_ECHO & m.kind != M_SHUTDOWN) | v2s_free();
end;

function slice_room(m: Msg): boolean;
begin
  if m.kind = M_INIT_ACK then return piped < PIPE_SLOTS; end;
  return s2c_free();
end;

-- nothing on the wires or on its way out of the slice (held packets wait)
function settled(): boolean;
begin
  return (forall i: C2S do c2s[i].kind = M_NONE end)
       & (forall i: S2C do s2c[i].kind = M_NONE end)
       & (forall i: S2V do s2v[i].kind = M_NONE end)
       & (forall i: V2S do v2s[i].kind = M_NONE end)
       & gens = 0 & piped = 0;
end;

function quiet(): boolean;
begin
  return settled() & held = 0;
end;

-- ORDER GHOST
-- Each client DATA inside the slice counts the DATA that entered before it and
-- are still inside. Only a count of zero may leave.

function inside(): Ahead;
var n: Ahead;
begin
  n := 0;
  for j: 0..HOLD_SLOTS-1 do
    if j < held then n := n + 1; end;
  end;
  for j: 0..PIPE_SLOTS-1 do
    if j < piped & pipe[j].kind = M_DATA then n := n + 1; end;
  end;
  return n;
end;

procedure order_enter(var m: Msg);
begin
  m.ahead := inside();
end;

-- called after the entry has left its queue
procedure order_remove(a: Ahead);
begin
  for j: 0..HOLD_SLOTS-1 do
    if j < held & heldq[j].ahead > a then heldq[j].ahead := heldq[j].ahead - 1; end;
  end;
  for j: 0..PIPE_SLOTS-1 do
    if j < piped & pipe[j].kind = M_DATA & pipe[j].ahead > a then
      pipe[j].ahead := pipe[j].ahead - 1;
    end;
  end;
end;

procedure order_leave(a: Ahead);
begin
  assert a = 0 "client DATA left the slice out of arrival order";
  order_remove(a);
end;

-- SLICE QUEUES

function held_space(): boolean;
begin
  if RULE_HOLD_RESERVE then
    return held + gens < HOLD_SLOTS & held < HOLD_SLOTS - GEN_RESERVE;
  else
    return held + gens < HOLD_SLOTS;
  end;
end;

function gen_space(): boolean;
begin
  return held + gens < HOLD_SLOTS;
end;

procedure generate(m: Msg);
begin
  assert gen_space() "generated packet without space";
  genq[gens] := m;
  gens := gens + 1;
end;

procedure hold(m: Msg);
var h: Msg;
begin
  if held_space() then
    h := m;
    order_enter(h);
    heldq[held] := h;
    held := held + 1;
  end;
end;

procedure forward_to_server(m: Msg);
var p: Msg;
begin
  assert piped < PIPE_SLOTS "packet path overflow";
  p := m;
  if p.kind != M_COOKIE_ECHO then
    undefine p.peer;
    undefine p.tc;
  end;
  if p.kind = M_DATA then order_enter(p); end;
  pipe[piped] := p;
  piped := piped + 1;
end;

procedure clear_held();
var a: Ahead;
begin
  while held > 0 do
    held := held - 1;
    a := heldq[held].ahead;
    blank(heldq[held]);
    order_remove(a);
  end;
end;

procedure free_record();
begin
  clear_held();
  rec.st := R_FREE;
  undefine rec.tc;
  undefine rec.client;
  undefine rec.stag;
  undefine rec.mark;
  echo_left := false;
  echo_out := false;
end;

-- KEYS

function sign_ok(): boolean;
begin
  return !RULE_KEY_VALID | keys[active].valid;
end;

function verify_ok(k: 0..1; v: KeyVal; old: boolean): boolean;
begin
  return (!RULE_KEY_VALID | keys[k].valid) & keys[k].val = v & (!old | old_live);
end;

-- SLICE, CLIENT SIDE

procedure send_init(c: ClientId);
var m: Msg;
begin
  blank(m);
  m.kind := M_INIT;
  m.att := rec.att;
  m.tc := rec.tc;
  m.path := c;
  generate(m);
end;

procedure client_data(m: Msg);
var d: Msg;
begin
  -- lookup already hit
  assert m.path = rec.client "client packet rewritten with another association's tag";
  d := m;
  d.kind := M_DATA;
  undefine d.kslot;
  undefine d.kval;
  rec.mark := false;
  if rec.st = R_PENDING | held > 0 then
    hold(d);
  else
    d.stag := rec.stag;
    forward_to_server(d);
  end;
end;

procedure slice_from_client(m: Msg);
var g: Msg;
var hit: boolean;
var copied: boolean;
var accepted: boolean;
var a: Ahead;
begin
  hit := rec.st != R_FREE & !isundefined(m.tc) & rec.tc = m.tc;
  switch m.kind
  case M_INIT:
    if sign_ok() & gen_space() then
      blank(g);
      g.kind := M_INIT_ACK;
      g.peer := m.peer;
      g.path := m.path;
      g.tc := m.peer + 2 * epoch;
      g.kslot := active;
      g.kval := keys[active].val;
      g.old := false;
      generate(g);
    end;

  case M_COOKIE_ECHO:
    -- The packet streams into the hold buffer before its MAC is known, with the
    -- COOKIE-ECHO chunk turned into PAD, and is rewound if the cookie fails.
    copied := false;
    if m.seq != 0 & held_space() then
      g := m;
      g.kind := M_DATA;
      undefine g.kslot;
      undefine g.kval;
      undefine g.old;
      order_enter(g);
      heldq[held] := g;
      held := held + 1;
      copied := true;
    end;
    accepted := false;
    if verify_ok(m.kslot, m.kval, m.old) & gen_space() then
      if rec.st = R_FREE then
        assert m.peer != 3 "forged cookie allocated a record";
        rec.st := R_PENDING;
        rec.tc := m.tc;
        rec.client := m.peer;
        rec.att := (rec.att + 1) % 4;
        rec.mark := false;
        undefine rec.stag;
        echo_left := false;
        echo_out := false;
        send_init(m.peer);
        accepted := true;
      elsif rec.tc = m.tc & rec.client = m.peer & rec.st != R_OPEN then
        -- retransmitted COOKIE-ECHO: replay the INIT under a new attempt
        rec.att := (rec.att + 1) % 4;
        rec.st := R_PENDING;
        undefine rec.stag;
        echo_left := false;
        echo_out := false;
        send_init(m.peer);
        accepted := true;
      elsif rec.tc = m.tc & rec.client = m.peer then
        -- The bundled chunks were released with the first copy, so this copy is
        -- discarded. Releasing it could overtake DATA already on the packet path.
        blank(g);
        g.kind := M_COOKIE_ACK;
        g.peer := m.peer;
        g.path := m.path;
        generate(g);
      end;
    end;
    if copied & !accepted then
      held := held - 1;
      a := heldq[held].ahead;
      blank(heldq[held]);
      order_remove(a);
    end;

  case M_DATA:
    if hit then client_data(m); end;

  case M_SHUTDOWN:
    if hit & (rec.st = R_ECHOED | rec.st = R_OPEN) then
      assert m.path = rec.client "client packet rewritten with another association's tag";
      g := m;
      g.stag := rec.stag;
      forward_to_server(g);
    end;

  case M_SHUTDOWN_COMPLETE, M_ABORT:
    if hit & !m.tbit & (rec.st = R_ECHOED | rec.st = R_OPEN) then
      g := m;
      g.stag := rec.stag;
      forward_to_server(g);
      free_record();
    end;

  else
    error "slice: unexpected packet from a client";
  end;
end;

-- SLICE, SERVER SIDE

procedure forward_to_client(m: Msg);
var g: Msg;
begin
  g := m;
  g.peer := rec.client;
  undefine g.att;
  undefine g.tc;
  undefine g.stag;
  undefine g.tie;
  to_client(g);
end;

procedure slice_from_server(m: Msg);
var g: Msg;
var hit: boolean;
var current: boolean;
begin
  hit := rec.st != R_FREE & rec.tc = m.tc;
  current := hit & (!RULE_ATTEMPT | rec.att = m.att);
  switch m.kind
  case M_INIT_ACK:
    if current & (rec.st = R_PENDING | (!ECHO_ONCE_PER_ATTEMPT & rec.st = R_ECHOED)) then
      rec.st := R_ECHOED;
      rec.stag := m.stag;
      echo_left := false;
      echo_out := false;
      g := m;
      g.kind := M_COOKIE_ECHO;
      forward_to_server(g);
    end;

  case M_COOKIE_ACK:
    if current & (rec.st = R_ECHOED | rec.st = R_OPEN) then
      rec.st := R_OPEN;
      forward_to_client(m);
    end;

  case M_DATA:
    if current & (rec.st = R_ECHOED | rec.st = R_OPEN) then
      assert m.path = rec.client "server DATA forwarded to another client";
      rec.mark := false;
      forward_to_client(m);
    end;

  case M_SHUTDOWN_ACK:
    if current & (rec.st = R_ECHOED | rec.st = R_OPEN) then
      forward_to_client(m);
    elsif !current & RULE_ORPHAN_SHUTDOWN_ACK & gen_space() then
      -- no record, or only a record of a later attempt
      blank(g);
      g.kind := M_SHUTDOWN_COMPLETE;
      g.att := m.att;
      g.tc := m.tc;
      g.path := m.path;
      g.tbit := true;
      generate(g);
    end;

  case M_ABORT:
    if current & (rec.st = R_ECHOED | rec.st = R_OPEN) then
      forward_to_client(m);
      free_record();
    end;

  else
    error "slice: unexpected packet from the server";
  end;
end;

-- SERVER

procedure server_reply(k: Kind; p: ClientId);
var g: Msg;
begin
  blank(g);
  g.kind := k;
  g.att := srv[p].att;
  g.tc := srv[p].tc;
  g.path := p;
  from_server(g);
end;

procedure server_establish(m: Msg);
var p: ClientId;
begin
  p := m.path;
  srv[p].valid := true;
  srv[p].st := S_ESTAB;
  srv[p].att := m.att;
  srv[p].tc := m.tc;
  srv[p].local := m.stag;
  srv[p].sent_data := false;
  server_reply(M_COOKIE_ACK, p);
end;

procedure server_close(p: ClientId);
begin
  undefine srv[p];
  srv[p].valid := false;
end;

function other_stag(a: STag): STag;
begin
  return a % NSTAG + 1;
end;

procedure server_receive(m: Msg);
var g: Msg;
var p: ClientId;
var same_peer: boolean;
begin
  p := m.path;
  same_peer := srv[p].valid & !isundefined(m.att) & srv[p].att = m.att & srv[p].tc = m.tc;
  switch m.kind
  case M_INIT:
    if srv[p].valid & srv[p].st = S_SHUTACK then
      -- INIT in SHUTDOWN-ACK-SENT: discard it and repeat the SHUTDOWN-ACK
      if !v2s_has(M_SHUTDOWN_ACK) then server_reply(M_SHUTDOWN_ACK, p); end;
    else
      if srv[p].valid & next_stag = srv[p].local then next_stag := other_stag(next_stag); end;
      blank(g);
      g.kind := M_INIT_ACK;
      g.att := m.att;
      g.tc := m.tc;
      g.stag := next_stag;
      g.tie := srv[p].valid ? srv[p].local : 0;
      g.path := p;
      from_server(g);
      next_stag := other_stag(next_stag);
    end;

  case M_COOKIE_ECHO:
    if !srv[p].valid then
      server_establish(m);
    elsif srv[p].local = m.stag & same_peer then
      if srv[p].st = S_ESTAB then server_reply(M_COOKIE_ACK, p); end;
    elsif srv[p].local != m.stag & !same_peer & m.tie = srv[p].local then
      -- peer restart
      if srv[p].st = S_ESTAB then server_establish(m); end;
    end;

  case M_DATA:
    if srv[p].valid & srv[p].st = S_ESTAB & m.stag = srv[p].local then
      if m.seq = 2 then srv_got2 := true; end;
    end;

  case M_SHUTDOWN:
    if srv[p].valid & m.stag = srv[p].local then
      srv[p].st := S_SHUTACK;
      server_reply(M_SHUTDOWN_ACK, p);
    end;

  case M_SHUTDOWN_COMPLETE:
    if srv[p].valid & srv[p].st = S_SHUTACK
       & ((!m.tbit & m.stag = srv[p].local) | (m.tbit & same_peer)) then
      server_close(p);
    end;

  case M_ABORT:
    if srv[p].valid & !m.tbit & m.stag = srv[p].local then
      server_close(p);
    end;

  else
    error "server: unexpected packet";
  end;
end;

-- CLIENTS

procedure client_send(c: ClientId; k: Kind; s: Seq);
var m: Msg;
begin
  blank(m);
  m.kind := k;
  m.peer := c;
  m.path := c;
  m.tbit := false;
  if k != M_INIT then m.tc := client[c].tc; end;
  if k = M_COOKIE_ECHO then
    m.kslot := client[c].kslot;
    m.kval := client[c].kval;
    m.old := client[c].old;
  end;
  m.seq := s;
  to_slice(m);
end;

procedure client_receive(c: ClientId; m: Msg);
var st: CState;
var g: Msg;
begin
  st := client[c].st;
  switch m.kind
  case M_INIT_ACK:
    if st = C_WAIT then
      client[c].tc := m.tc;
      client[c].kslot := m.kslot;
      client[c].kval := m.kval;
      client[c].old := m.old;
      client[c].st := C_ECHOED;
      client[c].echoed := true;
      client_send(c, M_COOKIE_ECHO, c = 1 ? 1 : 0);
    elsif st = C_CLOSED then
      error "client: INIT-ACK before INIT";
    end;

  case M_COOKIE_ACK:
    if st = C_ECHOED then
      client[c].st := C_ESTAB;
    elsif !client[c].echoed then
      error "client: COOKIE-ACK without COOKIE-ECHO";
    end;

  case M_DATA:
    if !client[c].echoed then
      error "client: DATA before COOKIE-ECHO";
    end;

  case M_SHUTDOWN_ACK:
    if st = C_SHUT then
      client_send(c, M_SHUTDOWN_COMPLETE, 0);
      client[c].st := C_DONE;
      undefine client[c].tc;
      undefine client[c].kslot;
      undefine client[c].kval;
      undefine client[c].old;
    elsif st = C_DONE | st = C_WAIT | st = C_ECHOED then
      -- out of the blue: SHUTDOWN-COMPLETE with the T bit and the client's own
      -- tag, which no slice record matches
      if c2s_free() then
        blank(g);
        g.kind := M_SHUTDOWN_COMPLETE;
        g.peer := c;
        g.path := c;
        g.seq := 0;
        g.tbit := true;
        to_slice(g);
      end;
    else
      error "client: SHUTDOWN-ACK without SHUTDOWN";
    end;

  case M_ABORT:
    if c = 1 & st != C_DONE then
      error "client A: association aborted";
    end;
    client[c].st := C_DONE;
    undefine client[c].tc;
    undefine client[c].kslot;
    undefine client[c].kval;
    undefine client[c].old;

  else
    error "client: unexpected packet";
  end;
end;

-- START

startstate
begin
  for i: C2S do blank(c2s[i]); end;
  for i: S2C do blank(s2c[i]); end;
  for i: S2V do blank(s2v[i]); end;
  for i: V2S do blank(v2s[i]); end;
  losses := 0;
  dups := 0;
  for c: 1..2 do
    undefine client[c];
    client[c].st := C_CLOSED;
    client[c].sent := 0;
    client[c].echoed := false;
  end;
  forged := false;

  undefine rec;
  rec.st := R_FREE;
  rec.att := 0;
  echo_left := false;
  echo_out := false;
  for j: 0..HOLD_SLOTS-1 do blank(heldq[j]); blank(genq[j]); end;
  for j: 0..PIPE_SLOTS-1 do blank(pipe[j]); end;
  held := 0;
  gens := 0;
  piped := 0;
  cfgkeys[0].val := K_ONE;
  cfgkeys[0].valid := true;
  cfgkeys[1].val := K_ZERO;
  cfgkeys[1].valid := false;
  keys := cfgkeys;
  active := 0;
  copy_pending := false;
  old_live := false;
  writing := false;
  resets := 0;
  epoch := 0;
  keywrites := 0;
  switched := false;
  a_lost := false;

  for p: 1..2 do server_close(p); end;
  next_stag := 1;
  srv_got2 := false;

end;

-- NETWORK RULES

ruleset i: C2S do
  rule "slice receives from a client" c2s[i].kind != M_NONE & piped < PIPE_SLOTS ==>
  var m: Msg;
  begin
    m := c2s[i];
    blank(c2s[i]);
    slice_from_client(m);
  end;

  rule "lose client packet" c2s[i].kind != M_NONE & losses < MAX_LOSS ==>
  begin
    blank(c2s[i]);
    losses := losses + 1;
  end;

  rule "duplicate client packet" c2s[i].kind != M_NONE & dups < MAX_DUP & c2s_free() ==>
  begin
    to_slice(c2s[i]);
    dups := dups + 1;
  end;
end;

ruleset i: S2C do
  rule "client receives" s2c[i].kind != M_NONE & client_room(s2c[i]) ==>
  var m: Msg;
  begin
    m := s2c[i];
    blank(s2c[i]);
    -- a client drops a packet whose tag is not its own
    if m.path != 3 & m.peer = m.path then client_receive(m.path, m); end;
  end;

  rule "lose packet to a client" s2c[i].kind != M_NONE & losses < MAX_LOSS ==>
  begin
    blank(s2c[i]);
    losses := losses + 1;
  end;
end;

ruleset i: S2V do
  rule "server receives" s2v[i].kind != M_NONE & server_room(s2v[i]) ==>
  var m: Msg;
  begin
    m := s2v[i];
    blank(s2v[i]);
    server_receive(m);
  end;

  rule "lose packet to the server" s2v[i].kind != M_NONE & losses < MAX_LOSS ==>
  begin
    blank(s2v[i]);
    losses := losses + 1;
  end;

  rule "duplicate packet to the server" s2v[i].kind != M_NONE & dups < MAX_DUP & s2v_free() ==>
  begin
    to_server(s2v[i]);
    dups := dups + 1;
  end;
end;

ruleset i: V2S do
  rule "slice receives from the server" v2s[i].kind != M_NONE & slice_room(v2s[i]) ==>
  var m: Msg;
  begin
    m := v2s[i];
    blank(v2s[i]);
    slice_from_server(m);
  end;

  rule "lose server packet" v2s[i].kind != M_NONE & losses < MAX_LOSS ==>
  begin
    blank(v2s[i]);
    losses := losses + 1;
  end;
end;

-- SLICE OUTPUT RULES

rule "packet path output" piped > 0 & s2v_free() ==>
var m: Msg;
begin
  m := pipe[0];
  for j: 0..PIPE_SLOTS-2 do pipe[j] := pipe[j+1]; end;
  blank(pipe[PIPE_SLOTS-1]);
  piped := piped - 1;
  if m.kind = M_DATA then
    order_leave(m.ahead);
    undefine m.ahead;
  end;
  if m.kind = M_COOKIE_ECHO & rec.st != R_FREE & rec.att = m.att & rec.tc = m.tc then
    echo_left := true;
    echo_out := true;
  end;
  to_server(m);
end;

rule "generated packet output" gens > 0
     & ((genq[0].kind = M_INIT_ACK | genq[0].kind = M_COOKIE_ACK) ? s2c_free() : s2v_free()) ==>
var m: Msg;
begin
  m := genq[0];
  for j: 0..HOLD_SLOTS-2 do genq[j] := genq[j+1]; end;
  blank(genq[HOLD_SLOTS-1]);
  gens := gens - 1;
  if m.kind = M_INIT_ACK | m.kind = M_COOKIE_ACK then
    to_client(m);
  else
    to_server(m);
  end;
end;

rule "hold release" held > 0 & (rec.st = R_ECHOED | rec.st = R_OPEN)
     & (echo_left | !RELEASE_AFTER_ECHO) & s2v_free() ==>
var m: Msg;
begin
  m := heldq[0];
  for j: 0..HOLD_SLOTS-2 do heldq[j] := heldq[j+1]; end;
  blank(heldq[HOLD_SLOTS-1]);
  held := held - 1;
  assert echo_out "held DATA released before the COOKIE-ECHO left";
  order_leave(m.ahead);
  undefine m.ahead;
  undefine m.peer;
  undefine m.tc;
  m.stag := rec.stag;
  to_server(m);
end;

-- SWEEP
-- A record is swept only once its client has stopped, so a handshake that
-- needs the sweep to finish shows up as a liveness failure.

rule "sweep frees a stale handshake"
     (rec.st = R_PENDING | (RULE_SWEEP_ECHOED & rec.st = R_ECHOED))
     & rec.client != 3 & client[rec.client].st = C_DONE ==>
begin
  free_record();
end;

-- A client that starts again after a reset gets a tag of the new epoch. With one index
-- in the model that tag names the record of its old association, where the slice would
-- give it another free index. The sweep may therefore free a record of an older epoch
-- as soon as its client has moved on, as the idle or pending timeout would.
rule "sweep frees a record of an older epoch"
     rec.st != R_FREE & rec.client != 3 & (rec.tc - 1) / 2 < epoch
     & (isundefined(client[rec.client].tc) | client[rec.client].tc != rec.tc) ==>
begin
  free_record();
end;

rule "idle sweep pass" rec.st = R_OPEN & rec.client != 3 & client[rec.client].st = C_DONE ==>
begin
  if rec.mark then
    free_record();
  else
    rec.mark := true;
  end;
end;

-- CLIENT RULES

ruleset c: 1..2 do
  rule "client sends INIT" client[c].st = C_CLOSED & (c = 1 | CLIENT_B) & c2s_free() ==>
  begin
    client_send(c, M_INIT, 0);
    client[c].st := C_WAIT;
  end;

  -- Retransmission timers are taken to be longer than any round trip, so a
  -- client retransmits only once nothing is in flight. Early copies come from
  -- the duplication rules.
  rule "client retransmits INIT" client[c].st = C_WAIT & (c = 1 | B_RETRANSMITS) & settled() ==>
  begin
    client_send(c, M_INIT, 0);
  end;

  rule "client retransmits COOKIE-ECHO" client[c].st = C_ECHOED & (c = 1 | B_RETRANSMITS)
       & settled() ==>
  begin
    client_send(c, M_COOKIE_ECHO, c = 1 ? 1 : 0);
  end;

  -- models the client giving up on a cookie that no longer verifies
  rule "client restarts the handshake"
       client[c].st = C_ECHOED & !verify_ok(client[c].kslot, client[c].kval, client[c].old)
       & settled() ==>
  begin
    if c = 1 then a_lost := false; end;
    undefine client[c].tc;
    undefine client[c].kslot;
    undefine client[c].kval;
    undefine client[c].old;
    client[c].st := C_WAIT;
    client_send(c, M_INIT, 0);
  end;
end;

-- the application opens a new association once the old one has stopped working
rule "A reconnects after the reset" a_lost & settled() & c2s_free()
     & (client[1].st = C_ECHOED | client[1].st = C_ESTAB | client[1].st = C_SHUT)
     & (rec.st = R_FREE | rec.client != 1) ==>
begin
  a_lost := false;
  undefine client[1].tc;
  undefine client[1].kslot;
  undefine client[1].kval;
  undefine client[1].old;
  client[1].sent := 0;
  srv_got2 := false;
  client[1].st := C_WAIT;
  client_send(1, M_INIT, 0);
end;

rule "A sends DATA" client[1].st = C_ESTAB & client[1].sent = 0 & c2s_free() ==>
begin
  client_send(1, M_DATA, 2);
  client[1].sent := 2;
end;

rule "A retransmits DATA" client[1].st = C_ESTAB & client[1].sent = 2 & !srv_got2 & settled() ==>
begin
  client_send(1, M_DATA, 2);
end;

rule "A sends SHUTDOWN" client[1].st = C_ESTAB & srv_got2 & c2s_free() ==>
begin
  client_send(1, M_SHUTDOWN, 0);
  client[1].st := C_SHUT;
end;

rule "A retransmits SHUTDOWN" client[1].st = C_SHUT & settled() ==>
begin
  client_send(1, M_SHUTDOWN, 0);
end;

rule "B aborts" client[2].st = C_ESTAB & c2s_free() ==>
begin
  client_send(2, M_ABORT, 0);
  client[2].st := C_DONE;
  undefine client[2].tc;
  undefine client[2].kslot;
  undefine client[2].kval;
  undefine client[2].old;
end;

rule "B gives up" client[2].st = C_WAIT | client[2].st = C_ECHOED | client[2].st = C_ESTAB ==>
begin
  client[2].st := C_DONE;
  undefine client[2].tc;
  undefine client[2].kslot;
  undefine client[2].kval;
  undefine client[2].old;
end;

-- key 1 holds its reset value (all zero) until it is written
rule "attacker sends a COOKIE-ECHO under the reset key" ATTACKER & !forged & c2s_free() ==>
  var m: Msg;
  begin
    blank(m);
    m.kind := M_COOKIE_ECHO;
    m.peer := 3;
    m.path := 3;
    m.tc := 1;
    m.kslot := 1;
    m.kval := K_ZERO;
    m.old := false;
    m.seq := 0;
    m.tbit := false;
    to_slice(m);
    forged := true;
  end;

-- SERVER RULES

ruleset p: 1..2 do
  rule "server sends DATA" srv[p].valid & srv[p].st = S_ESTAB & !srv[p].sent_data & v2s_free() ==>
  begin
    server_reply(M_DATA, p);
    srv[p].sent_data := true;
  end;

  rule "server retransmits SHUTDOWN-ACK" srv[p].valid & srv[p].st = S_SHUTACK
       & !v2s_has(M_SHUTDOWN_ACK) & v2s_free() ==>
  begin
    server_reply(M_SHUTDOWN_ACK, p);
  end;

  rule "server aborts a dead peer" srv[p].valid & srv[p].st = S_ESTAB
       & client[p].st = C_DONE & v2s_free() ==>
  begin
    server_reply(M_ABORT, p);
    server_close(p);
  end;
end;

-- CONFIGURATION RULES

rule "clk domain reset" resets < RESETS ==>
begin
  resets := resets + 1;
  a_lost := client[1].st = C_ECHOED | client[1].st = C_ESTAB | client[1].st = C_SHUT;
  for k: 0..1 do
    keys[k].val := K_ZERO;
    keys[k].valid := false;
  end;
  copy_pending := true;
  old_live := true;
  -- cookies already issued, held by clients or in flight, become old
  for c: 1..2 do
    if !isundefined(client[c].old) then client[c].old := true; end;
  end;
  for i: C2S do
    if c2s[i].kind = M_COOKIE_ECHO then c2s[i].old := true; end;
  end;
  for i: S2C do
    if s2c[i].kind = M_INIT_ACK then s2c[i].old := true; end;
  end;
  clear_held();
  for j: 0..HOLD_SLOTS-1 do blank(genq[j]); end;
  gens := 0;
  for j: 0..PIPE_SLOTS-1 do
    blank(pipe[j]);
  end;
  piped := 0;
  free_record();
  rec.att := 0;
  if NEW_TAGS_AFTER_RESET then epoch := epoch + 1; end;
end;

rule "configuration copy after reset" copy_pending ==>
begin
  keys := cfgkeys;
  copy_pending := false;
end;

rule "one cookie lifetime passes after reset" old_live ==>
begin
  old_live := false;
end;

rule "key write starts" keywrites < KEY_WRITES & !writing ==>
begin
  keywrites := keywrites + 1;
  writing := true;
  cfgkeys[1].val := K_PART;
  cfgkeys[1].valid := false;
  if !copy_pending then keys := cfgkeys; end;
end;

rule "key write ends" writing ==>
begin
  writing := false;
  cfgkeys[1].val := K_TWO;
  cfgkeys[1].valid := true;
  if !copy_pending then keys := cfgkeys; end;
end;

rule "active key switches to key 1" KEY_WRITES > 0 & !switched ==>
begin
  switched := true;
  active := 1;
end;

-- PROPERTIES

invariant "open record matches the server once quiet"
  (quiet() & rec.st = R_OPEN & rec.client != 3 & client[rec.client].st != C_DONE
   & srv[rec.client].valid)
  -> (srv[rec.client].att = rec.att & srv[rec.client].tc = rec.tc
      & srv[rec.client].local = rec.stag);

invariant "one owner per record"
  rec.st = R_FREE | rec.client != 3;

liveness "every run can finish cleanly"
  quiet() & client[1].st = C_DONE & (client[2].st = C_DONE | !CLIENT_B)
  & rec.st = R_FREE & !srv[1].valid & !srv[2].valid;
