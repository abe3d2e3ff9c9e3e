#!/usr/bin/env python3
import argparse
import hashlib
import json
import math
import os
import re
import struct
import subprocess
import sys
import zlib

# COMMAND CODES
# These match the localparams of tb/top/tb_top.sv.
OP = {
    "send": 1, "wait_sent": 2, "wait_reply": 3, "wait_status": 4, "wait_ns": 5, "sync": 6,
    "wait_ready": 7, "wait_dies": 8, "reset": 9, "wait_release": 10, "stop_rxc": 11,
    "link_down": 12, "clocks": 13, "pins": 14, "mark": 15, "wait_pixels": 16, "wait_words": 17,
    "wait_frames": 18, "release": 19, "end": 20, "deposit": 21, "flight": 22, "wait_rows": 23,
}
# Backdoor values that the sequencer can deposit, Renderer testbench note.
DEPOSITS = {"load_words": 0}
TARGETS = {"ctrl": 0, "rx": 1, "tx": 2, "render": 3, "sdram": 4, "pixel": 5,
           "pll_a": 6, "pll_b": 7, "pll_c": 8}
FAULTS = {"corrupt": 1, "cut": 2, "rxer": 3, "drop": 4, "duplicate": 5, "stop": 6}

# REGISTER MAP
REGISTERS = {
    "ID": 0x0000, "VERSION": 0x0004, "CONTROL": 0x0008, "STATUS": 0x000C, "MAC_LO": 0x0010,
    "MAC_HI": 0x0014, "LATENCY": 0x0018, "SLOT_CMD": 0x0020,
    "SLOT0_PASSES": 0x0024, "SLOT1_PASSES": 0x0028, "SLOT0_STRIPE": 0x002C, "SLOT1_STRIPE": 0x0030,
    "DENSE": 0x0034, "FAULT": 0x0038, "MDIO": 0x003C, "SYNC_TOTAL": 0x0040, "SYNC_SERVED": 0x0044,
    "SYNC_FAULTED": 0x0048, "SYNC_UNSERVED": 0x004C, "RX_FRAMES": 0x0050, "RX_FCS_ERRORS": 0x0054,
    "RX_IGNORED": 0x0058, "DL_ABORTS": 0x005C, "DL_BUSY": 0x0060, "DIES_SENT": 0x0064,
    "TABLE_CONFLICTS": 0x0068,
}
LATENCY_RESET = 0x1000

# Band end body: frame count, byte count, CRC, then the slot descriptor.
DESCRIPTOR_OFFSET = 12
DESCRIPTOR_BYTES = 32
# The limit of simulated time, in us, of a scenario without a limit statement.
DEFAULT_LIMIT_US = 20000

# Download status codes, Renderer specification, "Slots and downloads"
STATUS_CODES = {"OK": 0, "BUSY": 1, "SEQ": 2, "FCS": 3, "SIZE": 4, "LINK": 5, "CRC": 6, "COUNT": 7,
                "DESC": 8, "NOSLOT": 9, "RESTART": 10}

# Pixel clocks from the sync pin to the first word, less ceil(16N/15). The
# header is in the packer's word register after clock 0 + 3 and enters the
# ODDR71B on clock 0 + 5 (Clock and reset plan, "Stripe-sync timing"), clock 0
# comes up to one pixel clock after the pin, and the serializer model starts
# bit 0 half an edge clock (1/7 pixel clock) after its SCLK edge. Fast mode
# sees the packer register one clock after it is loaded.
LATENCY_OFFSET = {"bit": 5.0 + 1.0 / 7.0, "fast": 4.0}

RENDERER_MAC = bytes.fromhex("02005ED2DB00")
HOST_MAC = bytes.fromhex("02005ED2DB01")
ETHER_TYPE = 0x88B5

FV, LV, SOL, EOL, HDR, DENSE, FAULT, PARITY = 48, 49, 50, 51, 52, 53, 54, 55
WORD_MASK = (1 << 56) - 1
COMPARED = WORD_MASK & ~(1 << DENSE) & ~(1 << PARITY)


def limit_of(path):
    """The limit of simulated time that a scenario file states, in us, or the
    default that Scenario gives when it states none."""
    limit = DEFAULT_LIMIT_US
    for raw in open(path).read().splitlines():
        tokens = raw.split("#")[0].split()
        if tokens[:1] == ["limit"] and len(tokens) > 1:
            limit = number(tokens[1])
    return limit


class ScenarioError(Exception):
    pass


# FRAMES
def ethernet_frame(message, destination=RENDERER_MAC, source=HOST_MAC, ether_type=ETHER_TYPE):
    frame = destination + source + struct.pack(">H", ether_type) + message
    if len(frame) < 60:
        frame += bytes(60 - len(frame))
    return frame + struct.pack("<I", zlib.crc32(frame) & 0xFFFFFFFF)


def message_header(kind, slot, sequence, stripe):
    return struct.pack(">BBHI", kind, slot, sequence, stripe)


def register_message(tag, accesses, write):
    body = struct.pack(">H", len(accesses))
    for address, data in accesses:
        body += struct.pack(">II", address, data) if write else struct.pack(">I", address)
    return message_header(3 if write else 4, 0, tag, 0) + body


def read_frame_file(path):
    data = open(path, "rb").read()
    frames, position = [], 0
    while position < len(data):
        (length,) = struct.unpack_from("<H", data, position)
        frames.append(data[position + 2:position + 2 + length])
        position += 2 + length
    return frames


def message_of(frame):
    return frame[14:-4]


def with_parity(word):
    word &= WORD_MASK & ~(1 << PARITY)
    return word | (bin(word).count("1") & 1) << PARITY


def read_hex_words(path):
    words = []
    with open(path) as text:
        for line in text:
            line = line.split("//")[0].strip()
            if line:
                words.extend(int(token, 16) for token in line.split())
    return words


# STRIPES
# The model's outputs are cached under the case text and the model tool's own
# content, so a rebuilt tool never reuses the dies of an older one.
TOOL_DIGESTS = {}


def tool_digest(path):
    if path not in TOOL_DIGESTS:
        try:
            TOOL_DIGESTS[path] = hashlib.sha1(open(path, "rb").read()).hexdigest()
        except OSError as error:
            raise ScenarioError(f"cannot read the model tool {path}: {error}")
    return TOOL_DIGESTS[path]


class Stripe:
    def __init__(self, name, case_path, overrides, extra_lines, cache, model_tool):
        self.name = name
        text = open(case_path).read()
        for key, value in overrides.items():
            text += f"\n{key} {value}"
        for line in extra_lines:
            text += "\n" + line
        text += "\n"
        key = hashlib.sha1((text + os.path.basename(case_path) + tool_digest(model_tool)).encode()).hexdigest()[:16]
        self.directory = os.path.join(cache, f"{os.path.basename(case_path)[:-5]}-{key}")
        self.case_text = text
        if not os.path.exists(os.path.join(self.directory, "summary.txt")):
            os.makedirs(self.directory, exist_ok=True)
            case_copy = os.path.join(self.directory, "stripe.case")
            with open(case_copy, "w") as out:
                out.write(text)
            result = subprocess.run([model_tool, case_copy, "--out", self.directory, "--no-image"],
                                    capture_output=True, text=True)
            if result.returncode != 0:
                raise ScenarioError(f"model run of {case_path} failed: {result.stderr.strip()}")
        self.settings = self.parse_settings(text)
        frames = read_frame_file(os.path.join(self.directory, "frames.bin"))
        self.register_writes = []
        self.band_frames = []
        self.band_end = None
        for frame in frames:
            message = message_of(frame)
            kind = message[0]
            if kind == 3:
                (count,) = struct.unpack_from(">H", message, 8)
                for k in range(count):
                    self.register_writes.append(struct.unpack_from(">II", message, 10 + 8 * k))
            elif kind == 1:
                self.band_frames.append(frame)
            elif kind == 2:
                self.band_end = frame
        if self.band_end is None:
            raise ScenarioError(f"{case_path} gives no band end frame")
        self.slot = self.band_end[15]
        self.stripe_id = struct.unpack_from(">I", self.band_end, 18)[0]
        body = message_of(self.band_end)[8:]
        if len(body) != DESCRIPTOR_OFFSET + DESCRIPTOR_BYTES:
            raise ScenarioError(f"{case_path} gives a band end body of {len(body)} bytes, not "
                                f"{DESCRIPTOR_OFFSET + DESCRIPTOR_BYTES}")
        descriptor = body[DESCRIPTOR_OFFSET:]
        self.width, self.length, self.dies, self.bank, flags = struct.unpack_from(">HHHBB", descriptor, 0)
        self.two_sets = flags & 1
        (self.layer_map,) = struct.unpack_from(">I", descriptor, 28)
        self.latency = self.settings.get("latency", LATENCY_RESET)

    @staticmethod
    def parse_settings(text):
        settings = {}
        for line in text.splitlines():
            tokens = line.split("#")[0].split()
            if len(tokens) == 2 and tokens[0] == "latency":
                settings["latency"] = int(tokens[1], 0)
        return settings

    def die_file(self, pass_number):
        return os.path.join(self.directory, f"die{pass_number}.lvds.hex")

    def expected_words(self, pass_number):
        if pass_number < self.dies:
            return read_hex_words(self.die_file(pass_number))
        words = read_hex_words(self.die_file(0))
        words[0] = with_parity((words[0] & ~(0xFF << 32)) | (pass_number & 0xFF) << 32)
        return words

    def frame(self, index):
        if index == "end":
            return self.band_end
        if index < 0 or index >= len(self.band_frames):
            raise ScenarioError(f"stripe {self.name} has {len(self.band_frames)} band data frames, not {index + 1}")
        return self.band_frames[index]


def rebuild(frame, slot=None, sequence=None, stripe=None, kind=None, body=None):
    message = bytearray(message_of(frame))
    if kind is not None:
        message[0] = kind
    if slot is not None:
        message[1] = slot
    if sequence is not None:
        struct.pack_into(">H", message, 2, sequence)
    if stripe is not None:
        struct.pack_into(">I", message, 4, stripe)
    if body is not None:
        message = message[:8] + body
    return ethernet_frame(bytes(message), frame[0:6], frame[6:12], struct.unpack_from(">H", frame, 12)[0])


def table_bank(address):
    """The bank of a table address (E_0, E_1 or contrast), or None."""
    if 0x10000 <= address < 0x12000 or 0x14000 <= address < 0x16000:
        return address >> 12 & 1
    if 0x12000 <= address < 0x12080:
        return address >> 6 & 1
    return None


# COMPILER
def number(text):
    return int(text.replace("_", ""), 0)


def options(tokens):
    named, plain = {}, []
    for token in tokens:
        if "=" in token:
            key, value = token.split("=", 1)
            named[key] = value
        else:
            plain.append(token)
    return named, plain


class Compiler:
    def __init__(self, path, out, cases, cache, model_tool, mode):
        self.path = path
        self.out = out
        self.cases = cases
        self.cache = cache
        self.model_tool = model_tool
        self.mode = mode
        self.frames = []
        self.frame_index = {}
        self.commands = []
        self.stripes = {}
        self.tag = 0x100
        self.latency = LATENCY_RESET
        self.syncs = 0
        self.served_syncs = []
        self.last_served = None
        self.counts = {"total": 0, "served": 0, "faulted": 0, "dies": 0}
        self.expect = {"scenario": os.path.basename(path)[:-4], "mode": mode, "dies": [], "statuses": [],
                       "reads": [], "pins": [], "allow": [], "description": "", "limit_us": DEFAULT_LIMIT_US}
        self.line = 0

    def fail(self, text):
        raise ScenarioError(f"{self.path}:{self.line}: {text}")

    def add_frame(self, frame):
        if frame not in self.frame_index:
            self.frame_index[frame] = len(self.frames)
            self.frames.append(frame)
        return self.frame_index[frame]

    def emit(self, op, *args):
        values = list(args) + [0] * (4 - len(args))
        self.commands.append((OP[op],) + tuple(int(v) for v in values))

    def send(self, frame, fault=None):
        index = self.add_frame(frame)
        if fault is None:
            self.emit("send", index)
        else:
            parts = fault.split(":")
            if parts[0] not in FAULTS:
                self.fail(f"unknown fault '{parts[0]}'")
            arguments = [number(p) for p in parts[1:]] + [0, 0]
            self.emit("send", index, FAULTS[parts[0]], arguments[0], arguments[1])

    def next_tag(self):
        self.tag += 1
        return self.tag

    def register_frames(self, accesses, write, timeout, status=0):
        for start in range(0, len(accesses), 180):
            chunk = accesses[start:start + 180]
            tag = self.next_tag()
            self.send(ethernet_frame(register_message(tag, chunk, write)))
            self.emit("wait_sent", timeout)
            self.emit("wait_reply", tag, timeout)
            yield tag, chunk

    def stripe(self, name):
        if name not in self.stripes:
            self.fail(f"stripe {name} is not declared")
        return self.stripes[name]

    def register_address(self, text):
        if text in REGISTERS:
            return REGISTERS[text]
        try:
            return number(text)
        except ValueError:
            self.fail(f"'{text}' is not a register")

    def compile(self):
        lines = open(self.path).read().splitlines()
        pending_stripe = None
        for self.line, raw in enumerate(lines, 1):
            text = raw.split("#")[0].rstrip()
            if not text.strip():
                continue
            if text.lstrip().startswith("+"):
                if pending_stripe is None:
                    self.fail("'+' line without a stripe statement before it")
                pending_stripe[3].append(text.lstrip()[1:].strip())
                continue
            if pending_stripe is not None:
                self.declare(*pending_stripe)
                pending_stripe = None
            tokens = text.split()
            keyword, rest = tokens[0], tokens[1:]
            if keyword == "stripe":
                named, plain = options(rest)
                if len(plain) != 2:
                    self.fail("stripe takes NAME CASE")
                pending_stripe = (plain[0], plain[1], named, [])
                continue
            handler = getattr(self, "do_" + keyword, None)
            if handler is None:
                self.fail(f"unknown statement '{keyword}'")
            try:
                handler(rest)
            except ScenarioError as error:
                if str(error).startswith(self.path):
                    raise
                self.fail(str(error))
        if pending_stripe is not None:
            self.declare(*pending_stripe)
        if not self.commands or self.commands[-1][0] != OP["end"]:
            self.emit("end", 20000)

    def declare(self, name, case, named, extra):
        path = os.path.join(self.cases, case + ".case")
        if not os.path.exists(path):
            self.fail(f"no case {path}")
        overrides = {key: named[key] for key in ("dies", "slot", "bank", "stripe_id", "latency") if key in named}
        unknown = set(named) - set(overrides)
        if unknown:
            self.fail(f"unknown stripe options {sorted(unknown)}")
        try:
            self.stripes[name] = Stripe(name, path, overrides, extra, self.cache, self.model_tool)
        except ScenarioError as error:
            self.fail(str(error))

    # STATEMENTS
    def do_describe(self, rest):
        self.expect["description"] += " ".join(rest) + " "

    def do_limit(self, rest):
        self.expect["limit_us"] = number(rest[0])

    def do_allow(self, rest):
        self.expect["allow"].extend(rest)

    def do_clocks(self, rest):
        named, _ = options(rest)
        self.emit("clocks", round(1000 * float(named.get("osc", 0))), round(1000 * float(named.get("rxc", 0))),
                  round(1000 * float(named.get("drift", 0))), round(1000 * float(named.get("period_us", 200))))

    def do_registers(self, rest):
        named, plain = options(rest)
        stripe = self.stripe(plain[0])
        tables = named.get("tables", "all")
        # A one-set pass never reads E_1, and its 1,024 writes a bank take
        # about 0.4 ms of simulated time, so they go only with two sets.
        edge1 = named.get("edge1", "yes" if stripe.two_sets else "no")
        accesses = []
        for address, data in stripe.register_writes:
            bank = table_bank(address)
            if bank is not None and tables != "all" and str(bank) != tables:
                continue
            if 0x14000 <= address < 0x16000 and edge1 != "yes":
                continue
            accesses.append((address, data))
            if address == REGISTERS["LATENCY"]:
                self.latency = data
        timeout = number(named.get("timeout_us", "2000"))
        for tag, chunk in self.register_frames(accesses, True, timeout):
            self.expect["reads"].append({"tag": tag, "line": self.line, "status": 0, "checks": []})

    def do_write(self, rest):
        named, plain = options(rest)
        accesses = []
        for key, value in named.items():
            if key in ("timeout_us", "status"):
                continue
            address = self.register_address(key)
            accesses.append((address, number(value)))
            if address == REGISTERS["LATENCY"]:
                self.latency = number(value)
        timeout = number(named.get("timeout_us", "2000"))
        for tag, chunk in self.register_frames(accesses, True, timeout):
            self.expect["reads"].append({"tag": tag, "line": self.line, "status": number(named.get("status", "0")),
                                         "checks": []})

    def do_rewrite(self, rest):
        # NAME ADDRESS ...: the stripe's own table values written again
        named, plain = options(rest)
        stripe = self.stripe(plain[0])
        values = dict(stripe.register_writes)
        accesses = []
        for text in plain[1:]:
            address = number(text)
            if table_bank(address) is None or address not in values:
                self.fail(f"stripe {plain[0]} writes no table entry at {address:#x}")
            accesses.append((address, values[address]))
        timeout = number(named.get("timeout_us", "2000"))
        for tag, chunk in self.register_frames(accesses, True, timeout):
            self.expect["reads"].append({"tag": tag, "line": self.line, "status": 0, "checks": []})

    def do_read(self, rest):
        # NAME, NAME==V, NAME&M==V, NAME>=V, NAME!=V
        checks, addresses, status, timeout, repeat, optional = [], [], 0, 2000, 1, False
        for token in rest:
            if token.startswith("status="):
                status = number(token[7:])
                continue
            if token.startswith("timeout_us="):
                timeout = number(token[11:])
                continue
            if token.startswith("repeat="):
                repeat = number(token[7:])
                continue
            if token == "reply=optional":
                optional = True
                continue
            match = re.fullmatch(r"([A-Z0-9_x]+)(?:&([0-9a-fA-Fx_]+))?(?:(==|>=|<=|!=)([0-9a-fA-Fx_]+))?", token)
            if not match:
                self.fail(f"cannot read '{token}'")
            address = self.register_address(match.group(1))
            addresses.append(address)
            if match.group(3):
                mask = number(match.group(2)) if match.group(2) else 0xFFFFFFFF
                checks.append([len(addresses) - 1, address, mask, match.group(3), number(match.group(4)), token])
        addresses = addresses * repeat
        if optional:
            if len(addresses) > 180:
                self.fail("an optional reply takes at most 180 reads")
            tag = self.next_tag()
            self.send(ethernet_frame(register_message(tag, [(a, 0) for a in addresses], False)))
            self.emit("wait_sent", timeout)
            self.expect["reads"].append({"tag": tag, "line": self.line, "status": status, "checks": checks,
                                         "optional": True})
            return
        for tag, chunk in self.register_frames([(a, 0) for a in addresses], False, timeout):
            self.expect["reads"].append({"tag": tag, "line": self.line, "status": status, "checks": checks})

    def do_queue(self, rest):
        # BASE COUNT FIRST: one write frame with BASE + 4k = (FIRST + k) mod 256,
        # sent without waiting. Its reply must still come, unless reply=optional,
        # and must echo every access in order.
        named, plain = options(rest)
        if len(plain) != 3 or set(named) - {"reply"} or named.get("reply", "optional") != "optional":
            self.fail("queue takes BASE COUNT FIRST and reply=optional")
        base, count, first = (number(token) for token in plain)
        if not 1 <= count <= 180:
            self.fail("queue takes 1 to 180 writes")
        accesses = [(base + 4 * k, (first + k) & 0xFF) for k in range(count)]
        tag = self.next_tag()
        self.send(ethernet_frame(register_message(tag, accesses, True)))
        checks = [[k, address, 0xFFFFFFFF, "==", data, f"{address:#x}=={data:#x}"]
                  for k, (address, data) in enumerate(accesses)]
        self.expect["reads"].append({"tag": tag, "line": self.line, "status": 0, "checks": checks,
                                     "optional": "reply" in named})

    def do_poll(self, rest):
        # NAME&M==V tries=N: one read a frame, each sent after the reply to
        # the one before. The checker takes the first reply that meets the
        # condition, and every try is sent whether or not it is met.
        tries, timeout, condition = 50, 2000, ""
        for token in rest:
            if token.startswith("tries="):
                tries = number(token[6:])
            elif token.startswith("timeout_us="):
                timeout = number(token[11:])
            else:
                condition = token
        match = re.fullmatch(r"([A-Z0-9_x]+)(?:&([0-9a-fA-Fx_]+))?(==|>=|<=|!=)([0-9a-fA-Fx_]+)", condition)
        if not match or tries < 1:
            self.fail("poll takes NAME[&MASK]==VALUE and tries=N")
        address = self.register_address(match.group(1))
        mask = number(match.group(2)) if match.group(2) else 0xFFFFFFFF
        poll = {"line": self.line, "tags": [],
                "check": [address, mask, match.group(3), number(match.group(4)), condition]}
        for _ in range(tries):
            for tag, chunk in self.register_frames([(address, 0)], False, timeout):
                poll["tags"].append(tag)
                self.expect["reads"].append({"tag": tag, "line": self.line, "status": 0, "checks": []})
        self.expect.setdefault("polls", []).append(poll)

    def do_counters(self, rest):
        counts = self.counts
        self.do_read([f"SYNC_TOTAL=={counts['total']}", f"SYNC_SERVED=={counts['served']}",
                      f"SYNC_FAULTED=={counts['faulted']}", f"DIES_SENT=={counts['dies']}"] + rest)

    def do_download(self, rest):
        named, plain = options(rest)
        stripe = self.stripe(plain[0])
        first = number(named.get("from", "0"))
        last = number(named.get("to", str(len(stripe.band_frames) - 1)))
        faults = {}
        for key in ("fault", "fault2", "fault3"):
            if key in named:
                where, kind = named[key].split(":", 1)
                faults["end" if where == "end" else number(where)] = kind
        for index in range(first, last + 1):
            self.send(stripe.frame(index), faults.get(index))
        if named.get("end", "yes") == "yes":
            self.send(stripe.band_end, faults.get("end"))

    def do_frame(self, rest):
        named, plain = options(rest)
        stripe = self.stripe(plain[0])
        index = "end" if plain[1] == "end" else number(plain[1])
        frame = stripe.frame(index)
        changes = {}
        for key in ("slot", "sequence", "stripe", "kind"):
            if key in named:
                changes[key] = number(named[key])
        if changes:
            frame = rebuild(frame, **changes)
        self.send(frame, named.get("fault"))

    def do_bandend(self, rest):
        named, plain = options(rest)
        stripe = self.stripe(plain[0])
        body = bytearray(message_of(stripe.band_end)[8:])
        fields = {"frames": (0, ">I"), "bytes": (4, ">I"), "crc": (8, ">I"), "width": (12, ">H"),
                  "length": (14, ">H"), "dies": (16, ">H"), "bank": (18, ">B"), "flags": (19, ">B"),
                  "layer_map": (40, ">I")}
        for key, value in named.items():
            if key == "fault":
                continue
            if key not in fields:
                self.fail(f"bandend takes no field {key}")
            offset, form = fields[key]
            struct.pack_into(form, body, offset, number(value))
        self.send(rebuild(stripe.band_end, body=bytes(body)), named.get("fault"))

    def do_sdram(self, rest):
        named, _ = options(rest)
        self.emit("flight", round(1000 * float(named["flight"])))

    def do_deposit(self, rest):
        if rest[0] not in DEPOSITS:
            self.fail(f"nothing to deposit called {rest[0]}")
        self.emit("deposit", DEPOSITS[rest[0]], number(rest[1]))

    def do_bigdownload(self, rest):
        # Band data frames of zero payload, for downloads past the slot end.
        named, _ = options(rest)
        slot, stripe, total = number(named.get("slot", "0")), number(named.get("stripe_id", "99")), number(named["bytes"])
        payload = bytes(1492)
        sequence, left = number(named.get("sequence", "0")), total
        while left > 0:
            size = min(1492, left)
            self.send(ethernet_frame(message_header(1, slot, sequence & 0xFFFF, stripe) + payload[:size]))
            sequence += 1
            left -= size

    def do_sent(self, rest):
        self.emit("wait_sent", number(rest[0]) if rest else 20000)

    def do_status(self, rest):
        named, plain = options(rest)
        entry = {"code": plain[0].rstrip("*"), "line": self.line, "repeat": plain[0].endswith("*")}
        if entry["repeat"]:
            named["wait"] = "no"
        for key in ("slot", "states", "passes0", "passes1", "bytes"):
            if key in named:
                entry[key] = number(named[key])
        self.expect["statuses"].append(entry)
        if named.get("wait", "yes") == "yes":
            if any(status["repeat"] for status in self.expect["statuses"]):
                self.fail("a status after a repeated one cannot be waited for, use wait=no and sent")
            self.emit("wait_status", len(self.expect["statuses"]), number(named.get("timeout_us", "3000")))

    def do_ready(self, rest):
        self.emit("wait_ready", number(rest[0]) if rest else 5000)

    def do_sync(self, rest):
        named, plain = options(rest)
        kind = plain[0] if plain else "served"
        if kind not in ("served", "faulted", "unserved"):
            self.fail("sync is served, faulted or unserved")
        self.emit("sync", number(named.get("width_ns", "100")))
        self.counts["total"] += 1
        if kind == "served":
            self.counts["served"] += 1
            self.last_served = {"index": self.syncs, "latency": self.latency}
        elif kind == "faulted":
            self.counts["faulted"] += 1
        self.syncs += 1

    def do_die(self, rest):
        named, plain = options(rest)
        stripe = self.stripe(plain[0])
        pass_number = number(plain[1])
        kind = plain[2] if len(plain) > 2 else "exact"
        if kind not in ("exact", "cut", "flagged"):
            self.fail("a die is exact, cut or flagged")
        expected = os.path.join(self.out, f"expected{len(self.expect['dies'])}.hex")
        with open(expected, "w") as out:
            for word in stripe.expected_words(pass_number):
                out.write(f"{word:014x}\n")
        entry = {"stripe": plain[0], "pass": pass_number, "kind": kind, "expected": os.path.basename(expected),
                 "line": self.line, "dense": named.get("dense", "any"), "fault": named.get("fault", "any")}
        if entry["fault"] not in ("any", "0", "rows"):
            self.fail("a die takes fault=0 or fault=rows")
        if "rate" in named:
            entry["rate"] = float(named["rate"])
        if "row_words" in named:
            entry["row_words"] = number(named["row_words"])
        if kind == "exact":
            if self.last_served is None:
                self.fail("an exact die needs a served sync before it")
            entry["sync"] = self.last_served["index"]
            entry["latency"] = self.last_served["latency"]
            self.counts["dies"] += 1
        self.last_served = None
        self.expect["dies"].append(entry)
        if named.get("wait", "yes") == "yes":
            self.emit("wait_dies", len(self.expect["dies"]) - 1, number(named.get("timeout_us", "1500")))

    def do_dies(self, rest):
        # dies NAME FIRST LAST [ready_us=T] [die options]: a ready wait, a
        # served sync and an exact die for each pass from FIRST to LAST.
        named, plain = options(rest)
        if len(plain) != 3:
            self.fail("dies takes NAME FIRST LAST")
        ready = named.pop("ready_us", "20000")
        extra = [f"{key}={value}" for key, value in named.items()]
        for pass_number in range(number(plain[1]), number(plain[2]) + 1):
            self.do_ready([ready])
            self.do_sync([])
            self.do_die([plain[0], str(pass_number)] + extra)

    def do_wait(self, rest):
        self.emit("wait_ns", round(1000 * float(rest[0])))

    def do_wait_ns(self, rest):
        self.emit("wait_ns", number(rest[0]))

    def do_pixels(self, rest):
        self.emit("wait_pixels", number(rest[0]))

    def do_words(self, rest):
        self.emit("wait_words", number(rest[0]), number(rest[1]) if len(rest) > 1 else 5000)

    def do_rows(self, rest):
        self.emit("wait_rows", number(rest[0]), number(rest[1]) if len(rest) > 1 else 5000)

    def do_frames(self, rest):
        self.emit("wait_frames", number(rest[0]), number(rest[1]) if len(rest) > 1 else 5000)

    def do_reset(self, rest):
        if rest[0] not in TARGETS:
            self.fail(f"unknown reset target {rest[0]}")
        duration = round(1000 * float(rest[1])) if len(rest) > 1 else 0
        self.emit("reset", TARGETS[rest[0]], duration)
        # Each counter restarts with the domain that holds it (Renderer
        # interface, "Control and status"): SYNC_* with sdram, DIES_SENT with
        # ctrl only.
        if rest[0] in ("ctrl", "sdram", "pll_b"):
            self.counts.update(total=0, served=0, faulted=0)
        if rest[0] == "ctrl":
            self.counts["dies"] = 0
            self.latency = LATENCY_RESET

    def do_unreset(self, rest):
        self.emit("release", TARGETS[rest[0]])

    def do_released(self, rest):
        self.emit("wait_release", TARGETS[rest[0]])

    def do_rxc_stop(self, rest):
        self.emit("stop_rxc", round(1000 * float(rest[0])))

    def do_link_down(self, rest):
        self.emit("link_down", round(1000 * float(rest[0])))

    def do_pins(self, rest):
        named, _ = options(rest)
        index = len(self.expect["pins"])
        self.expect["pins"].append({"line": self.line, "checks": named})
        self.emit("pins", index)

    def do_mark(self, rest):
        self.emit("mark", number(rest[0]))

    def do_end(self, rest):
        self.emit("end", round(1000 * float(rest[0])) if rest else 20000)

    def write(self):
        os.makedirs(os.path.join(self.out, "dies"), exist_ok=True)
        with open(os.path.join(self.out, "frames.bin"), "wb") as out:
            for frame in self.frames:
                out.write(struct.pack("<H", len(frame)) + frame)
        with open(os.path.join(self.out, "commands.txt"), "w") as out:
            for command in self.commands:
                out.write(" ".join(str(v) for v in command) + "\n")
        self.expect["stripes"] = {name: {"directory": s.directory, "width": s.width, "length": s.length,
                                         "dies": s.dies, "slot": s.slot}
                                  for name, s in self.stripes.items()}
        with open(os.path.join(self.out, "expect.json"), "w") as out:
            json.dump(self.expect, out, indent=1)


# CHECKER
def compare_die(expected, received):
    """Returns None when the received die matches, or the first difference."""
    position = 0
    for n, want in enumerate(expected):
        if n > 0:
            while position < len(received) and (received[position] & COMPARED) == 1 << FV:
                position += 1
        if position == len(received):
            return f"received die ends at expected word {n} of {len(expected)}"
        got = received[position]
        if (got & COMPARED) != (want & COMPARED):
            return f"word {position} is {got:014x}, expected word {n} {want:014x}"
        position += 1
    while position < len(received) and (received[position] & COMPARED) == 1 << FV:
        position += 1
    if position != len(received):
        return f"word {position} ({received[position]:014x}) follows the die"
    return None


def compare_flagged(expected, received, clock_lost, complete_allowed):
    """A cut die ends with an FV and FAULT word, or where the LVDS clock was
    lost, and agrees with the model as far as it goes. A flagged die may also
    be complete, with FAULT set from some word on."""
    idle = 1 << FV
    flagged = clock_lost or any(word >> FAULT & 1 for word in received)
    if not flagged:
        return "FAULT is never set and the clock was not lost"
    body = received
    if not clock_lost and received and received[-1] >> FAULT & 1 and not received[-1] >> LV & 1 \
            and (received[-1] & COMPARED & ~(1 << FAULT)) == idle:
        body = received[:-1]
    ignored = COMPARED & ~(1 << FAULT)
    position = 0
    for n, want in enumerate(expected):
        if n > 0:
            while position < len(body) and (body[position] & ignored) == idle:
                position += 1
        if position == len(body):
            if body is received and not clock_lost:
                return "the die is cut short without a FAULT word"
            return None
        got = body[position]
        if (got & ignored) != (want & ignored):
            return f"word {position} is {got:014x}, expected word {n} {want:014x}"
        position += 1
    while position < len(body) and (body[position] & ignored) == idle:
        position += 1
    if position != len(body):
        return f"word {position} ({body[position]:014x}) follows the die"
    return None if complete_allowed else "the die is complete, not cut"


def fault_check(words, option):
    """fault=0: no word of the die has FAULT. fault=rows: some row word has
    FAULT, which only a sync faulted while the die leaves gives."""
    if option == "0":
        count = sum(1 for word in words if word >> FAULT & 1)
        if count:
            first = next(n for n, word in enumerate(words) if word >> FAULT & 1)
            return f"FAULT set on {count} words, first word {first} ({words[first]:014x})"
    if option == "rows" and not any(word >> FAULT & 1 and word >> LV & 1 for word in words):
        return "no row word carries FAULT"
    return None


def match_statuses(expected, statuses):
    """Misses of the received status frames against the expected list, where
    a repeated expectation (CODE*) takes every status that matches it."""
    misses = []
    codes = {value: name for name, value in STATUS_CODES.items()}
    fields = ("slot", "states", "passes0", "passes1", "bytes")

    def matches(want, got):
        return got["code"] == STATUS_CODES.get(want["code"]) and all(
            got[key] == want[key] for key in fields if key in want)

    position = 0
    for want in expected:
        label = f"status {position} (line {want['line']}, {want['code']})"
        if want["code"] not in STATUS_CODES:
            misses.append(f"{label}: the specification gives no value for {want['code']}")
            continue
        if want.get("repeat"):
            while position < len(statuses) and matches(want, statuses[position]):
                position += 1
            continue
        if position >= len(statuses):
            misses.append(f"{label} not received")
            continue
        got = statuses[position]
        if got["code"] != STATUS_CODES[want["code"]]:
            misses.append(f"{label}: received {codes.get(got['code'], hex(got['code']))}")
        for key in fields:
            if key in want and got[key] != want[key]:
                misses.append(f"{label}: {key} is {got[key]}, expected {want[key]}")
        position += 1
    for got in statuses[position:]:
        misses.append(f"unexpected status {codes.get(got['code'], hex(got['code']))} slot {got['slot']} "
                      f"at {got['time']:.0f} ns")
    return misses


def read_summary(directory):
    summary = {}
    path = os.path.join(directory, "summary.txt")
    if os.path.exists(path):
        for line in open(path):
            key, value = line.split()
            summary[key] = float(value) if "." in value else int(value)
    return summary


def read_events(directory):
    events = []
    path = os.path.join(directory, "events.txt")
    if os.path.exists(path):
        for line in open(path):
            parts = line.split()
            events.append((float(parts[0]), parts[1], parts[2:]))
    return events


def decode_transmit(directory):
    frames = []
    path = os.path.join(directory, "tx_frames.txt")
    if os.path.exists(path):
        for line in open(path):
            time, state, data = line.split()
            frames.append((float(time), state, bytes.fromhex(data)))
    return frames


RELATIONS = {"==": lambda a, b: a == b, ">=": lambda a, b: a >= b, "<=": lambda a, b: a <= b,
             "!=": lambda a, b: a != b}


def poll_result(poll, replies):
    """The note of the first reply of a poll that meets its condition, or its miss."""
    address, mask, relation, value, text = poll["check"]
    for count, tag in enumerate(poll["tags"], 1):
        accesses = replies[tag][0]["accesses"] if replies.get(tag) else []
        if accesses and accesses[0][0] == address and RELATIONS[relation](accesses[0][1] & mask, value):
            return None, f"poll line {poll['line']}: {text} at read {count} of {len(poll['tags'])}"
    return f"poll line {poll['line']}: {text} not met in {len(poll['tags'])} reads", None


def check(directory):
    expect = json.load(open(os.path.join(directory, "expect.json")))
    allow = set(expect["allow"])
    misses, notes, figures = [], [], {}
    summary = read_summary(directory)
    if summary.get("finished") != 1:
        misses.append("the simulation did not finish (no summary)")
    for key in ("tb_errors", "sdram_errors", "phy_errors", "lvds_errors", "mdio_errors"):
        if summary.get(key, 0):
            misses.append(f"{key} {summary[key]}")
    if summary.get("lvds_lock_losses", 0) and "lock_loss" not in allow:
        misses.append(f"LVDS clock lost {summary['lvds_lock_losses']} times")
    if summary.get("tx_frames_bad", 0) and "tx_error" not in allow:
        misses.append(f"{summary['tx_frames_bad']} transmit frames with a bad FCS or TX_ER")
    events = read_events(directory)
    for time, kind, rest in events:
        if kind in ("error", "timeout"):
            misses.append(f"{kind} at {time:.0f} ns {' '.join(rest)}")

    # DIES
    index_path = os.path.join(directory, "dies", "dies.txt")
    received = []
    if os.path.exists(index_path):
        for line in open(index_path):
            parts = line.split()
            received.append({"index": int(parts[0]), "start": float(parts[1]), "end": float(parts[2]),
                             "period": float(parts[3]), "words": int(parts[4]), "idle": int(parts[5]),
                             "fault": int(parts[6]), "how": parts[7]})
    sync_times = [time for time, kind, _ in events if kind == "sync"]

    # Received dies go in order to the expected dies that the run did not
    # log as missing.
    missing = {int(rest[0]) for time, kind, rest in events if kind == "die_missing"}
    assigned, taken, next_index = {}, set(), 0
    for n in range(len(expect["dies"])):
        if n in missing or next_index >= len(received):
            continue
        assigned[n] = next_index
        taken.add(next_index)
        next_index += 1

    offsets = []
    for n, die in enumerate(expect["dies"]):
        label = f"die {n} (line {die['line']}, {die['stripe']} pass {die['pass']} {die['kind']})"
        if n not in assigned:
            misses.append(f"{label} not received")
            continue
        index = assigned[n]
        got = received[index]
        words = read_hex_words(os.path.join(directory, "dies", f"die{index}.hex"))
        wanted = read_hex_words(os.path.join(directory, die["expected"]))
        clock_lost = got["how"] != "end"
        if die["kind"] == "exact":
            difference = compare_die(wanted, words)
        else:
            difference = compare_flagged(wanted, words, clock_lost, die["kind"] == "flagged")
        if difference:
            misses.append(f"{label}: {difference}")
        if die["kind"] == "exact" and not difference:
            stripe = expect["stripes"][die["stripe"]]
            duration = got["end"] - got["start"]
            spans, row_words, start = [], [], None
            for position, word in enumerate(words):
                if word >> SOL & 1:
                    start, count = position, 0
                if word >> LV & 1 and start is not None:
                    count += 1
                if word >> EOL & 1 and start is not None:
                    spans.append(position - start + 1)
                    row_words.append(count)
                    start = None
            figures[f"die{n}_mpixel_s"] = 1000.0 * stripe["width"] * stripe["length"] / duration
            figures[f"die{n}_row_words"] = max(row_words) if row_words else 0
            figures[f"die{n}_row_span_min"] = min(spans) if spans else 0
            figures[f"die{n}_row_span_max"] = max(spans) if spans else 0
            figures[f"die{n}_idle_words"] = got["idle"]
            # Words leave one a pixel clock, so the second half of the rows,
            # past any backlog that the lane FIFOs built up during the
            # countdown, gives the steady rate.
            sols = [position for position, word in enumerate(words) if word >> SOL & 1]
            eols = [position for position, word in enumerate(words) if word >> EOL & 1]
            half = len(sols) // 2
            if half and len(eols) == len(sols):
                span = (eols[-1] - sols[half] + 1) * got["period"]
                figures[f"die{n}_tail_mpixel_s"] = 1000.0 * stripe["width"] * (len(sols) - half) / span
                if "rate" in die and figures[f"die{n}_tail_mpixel_s"] < die["rate"]:
                    misses.append(f"{label}: {figures[f'die{n}_tail_mpixel_s']:.1f} Mpixel/s over the second "
                                  f"half of the rows, below {die['rate']}")
            if "rate" in die and figures[f"die{n}_mpixel_s"] < die["rate"]:
                misses.append(f"{label}: {figures[f'die{n}_mpixel_s']:.1f} Mpixel/s, below {die['rate']}")
            if "row_words" in die and set(row_words) != {die["row_words"]}:
                misses.append(f"{label}: rows of {sorted(set(row_words))} pixel words, expected {die['row_words']}")
            previous = assigned.get(n - 1)
            if previous is not None and expect["dies"][n - 1]["kind"] == "exact" and \
                    expect["dies"][n - 1]["stripe"] == die["stripe"]:
                figures[f"die{n}_swath_mpixel_s"] = (1000.0 * stripe["width"] * stripe["length"] /
                                                     (got["start"] - received[previous]["start"]))
        dense_words = sum(1 for w in words if w >> DENSE & 1)
        if die["dense"] == "0" and dense_words:
            misses.append(f"{label}: DENSE set on {dense_words} words")
        if die["dense"] == "1" and not dense_words:
            misses.append(f"{label}: DENSE never set")
        fault_miss = fault_check(words, die.get("fault", "any"))
        if fault_miss:
            misses.append(f"{label}: {fault_miss}")
        if die["kind"] == "exact" and die["sync"] < len(sync_times):
            pixel = got["period"]
            measured = (got["start"] - sync_times[die["sync"]]) / pixel
            base = math.ceil(16 * die["latency"] / 15)
            offsets.append(measured - base)
            notes.append(f"{label}: first word {measured:.2f} pixel clocks after the sync pin, "
                         f"ceil(16N/15) = {base}, N = {die['latency']}")
        elif die["kind"] == "exact":
            misses.append(f"{label}: its sync was not logged")
    for index, die in enumerate(received):
        if index not in taken:
            misses.append(f"unexpected die received at {die['start']:.0f} ns "
                          f"({die['words']} words, fault {die['fault']})")
    if offsets:
        figures["latency_offset_min"] = min(offsets)
        figures["latency_offset_max"] = max(offsets)
        if max(offsets) - min(offsets) > 1.0 + 1e-6:
            misses.append(f"latency offset spreads from {min(offsets):.2f} to {max(offsets):.2f} pixel clocks")
        stated = LATENCY_OFFSET[expect["mode"]]
        if min(offsets) < stated - 0.01 or max(offsets) > stated + 1.01:
            misses.append(f"first word {min(offsets):.2f} to {max(offsets):.2f} pixel clocks after "
                          f"ceil(16N/15), expected {stated:.2f} to {stated + 1:.2f}")

    # TRANSMIT FRAMES
    transmit = decode_transmit(directory)
    statuses, replies = [], {}
    for time, state, frame in transmit:
        if state != "good":
            continue
        if struct.unpack_from(">H", frame, 12)[0] != ETHER_TYPE:
            misses.append(f"transmit frame at {time:.0f} ns with EtherType {frame[12:14].hex()}")
            continue
        if frame[0:6] != HOST_MAC or frame[6:12] != RENDERER_MAC:
            misses.append(f"transmit frame at {time:.0f} ns from {frame[6:12].hex()} to {frame[0:6].hex()}")
        message = message_of(frame)
        if message[0] == 0x82:
            code, states = message[8], message[9]
            passes0, passes1, count = struct.unpack_from(">HHI", message, 10)
            statuses.append({"time": time, "code": code, "slot": message[1], "states": states,
                             "passes0": passes0, "passes1": passes1, "bytes": count})
        elif message[0] == 0x81:
            tag = struct.unpack_from(">H", message, 2)[0]
            count, status = struct.unpack_from(">HH", message, 8)
            accesses = [struct.unpack_from(">II", message, 12 + 8 * k) for k in range(count)]
            replies.setdefault(tag, []).append({"time": time, "status": status, "accesses": accesses})
        else:
            misses.append(f"transmit frame at {time:.0f} ns of type {message[0]:#x}")

    misses.extend(match_statuses(expect["statuses"], statuses))

    for read in expect["reads"]:
        tag = read["tag"]
        label = f"register frame line {read['line']} tag {tag:#x}"
        if tag not in replies:
            if not read.get("optional"):
                misses.append(f"{label}: no reply")
            else:
                notes.append(f"{label}: no reply, which the scenario allows")
            continue
        reply = replies[tag][0]
        if len(replies[tag]) > 1:
            misses.append(f"{label}: {len(replies[tag])} replies")
        if reply["status"] != read["status"]:
            misses.append(f"{label}: reply status {reply['status']:#x}, expected {read['status']:#x}")
        for position, address, mask, relation, value, text in read["checks"]:
            if position >= len(reply["accesses"]):
                misses.append(f"{label}: reply has no access {position}")
                continue
            got_address, data = reply["accesses"][position]
            if got_address != address:
                misses.append(f"{label}: access {position} is address {got_address:#x}, expected {address:#x}")
                continue
            data &= mask
            good = {"==": data == value, ">=": data >= value, "<=": data <= value, "!=": data != value}[relation]
            if not good:
                misses.append(f"{label}: {text} read {data:#x}")
            else:
                notes.append(f"{label}: {text} read {data:#x}")
    for poll in expect.get("polls", []):
        miss, note = poll_result(poll, replies)
        if miss:
            misses.append(miss)
        else:
            notes.append(note)
    known = {read["tag"] for read in expect["reads"]}
    for tag in replies:
        if tag not in known:
            misses.append(f"unexpected reply with tag {tag:#x}")

    # PINS
    pin_events = {int(rest[0]): rest for time, kind, rest in events if kind == "pins"}
    for n, pins in enumerate(expect["pins"]):
        if n not in pin_events:
            misses.append(f"pins of line {pins['line']} not sampled")
            continue
        rest = pin_events[n]
        values = {rest[k]: rest[k + 1] for k in range(1, len(rest) - 1, 2)}
        for name, value in pins["checks"].items():
            if values.get(name) != value:
                misses.append(f"pin {name} is {values.get(name)} at line {pins['line']}, expected {value}")

    # SDRAM TRAFFIC
    # Each mark logs the SDRAM model's counts, and each pair of marks in a row
    # gives the traffic between them: 4 bytes a word on DQ.
    marks = [(time, [int(v) for v in rest]) for time, kind, rest in events if kind == "mark" and len(rest) == 7]
    for (start, first), (end, second) in zip(marks, marks[1:]):
        span = end - start
        cycles = second[6] - first[6]
        if span <= 0 or cycles <= 0:
            misses.append(f"marks {first[0]} and {second[0]} enclose no SDRAM clock")
            continue
        name = f"mark{first[0]}_{second[0]}"
        figures[f"{name}_ms"] = span / 1.0e6
        figures[f"{name}_read_mb_s"] = 4000.0 * (second[1] - first[1]) / span
        figures[f"{name}_write_mb_s"] = 4000.0 * (second[2] - first[2]) / span
        figures[f"{name}_dq_busy"] = (second[3] - first[3]) / cycles
        figures[f"{name}_activates_per_us"] = 1000.0 * (second[4] - first[4]) / span
        figures[f"{name}_refreshes"] = second[5] - first[5]

    figures["time_ns"] = summary.get("time_ns", 0)
    return misses, notes, figures


def checker_selftest():
    """Planted faults for the die and status comparisons. Returns the failures."""
    failures = []
    header = with_parity(1 << FV | 1 << HDR | 12 | 2 << 16)
    rows = []
    for y in range(2):
        for k in range(2):
            word = 1 << FV | 1 << LV | (1 << SOL if k == 0 else 0) | (1 << EOL if k == 1 else 0)
            word |= sum((16 * y + 6 * k + p + 1) << 8 * p for p in range(6))
            rows.append(with_parity(word))
    expected = [header] + rows
    idle, dense_idle = with_parity(1 << FV), with_parity(1 << FV | 1 << DENSE)
    fault_word = with_parity(1 << FV | 1 << FAULT)

    def expect(name, result, good):
        if (result is None) != good:
            failures.append(f"{name}: {'passed' if result is None else result}, expected a "
                            f"{'pass' if good else 'miss'}")

    received = [header, rows[0], rows[1], idle, dense_idle, rows[2], rows[3], idle]
    expect("exact die with idle words", compare_die(expected, received), True)
    flipped = list(received)
    flipped[5] = with_parity(flipped[5] ^ 1 << 17)
    expect("one pixel bit flipped", compare_die(expected, flipped), False)
    expect("last row missing", compare_die(expected, received[:5]), False)
    expect("word after the die", compare_die(expected, received + [rows[0]]), False)
    expect("LV dropped from a word", compare_die(expected, [header, rows[0] & ~(1 << LV)] + received[2:]), False)
    cut = [header, rows[0], rows[1], fault_word]
    expect("cut die", compare_flagged(expected, cut, False, False), True)
    expect("cut die, no FAULT word", compare_flagged(expected, cut[:-1], False, False), False)
    expect("cut die, clock lost", compare_flagged(expected, cut[:-1], True, False), True)
    expect("cut die, wrong pixel", compare_flagged(expected, [header, flipped[5]] + cut[2:], False, False), False)
    late = [with_parity(w | (1 << FAULT if n >= 3 else 0)) for n, w in enumerate(expected)]
    expect("complete die with FAULT late, flagged", compare_flagged(expected, late, False, True), True)
    expect("complete die with FAULT late, exact", compare_die(expected, late), False)
    expect("complete die, expected cut", compare_flagged(expected, late, False, False), False)
    expect("fault=0, no FAULT", fault_check(received, "0"), True)
    expect("fault=0, FAULT on the header", fault_check([with_parity(header | 1 << FAULT)] + received[1:], "0"), False)
    expect("fault=0, FAULT on an idle word", fault_check(received[:3] + [fault_word] + received[4:], "0"), False)
    expect("fault=rows, FAULT on row words", fault_check(late, "rows"), True)
    expect("fault=rows, FAULT on the end word only", fault_check(cut, "rows"), False)

    def status(code, slot=0):
        return {"code": STATUS_CODES[code], "slot": slot, "states": 0, "passes0": 0, "passes1": 0,
                "bytes": 0, "time": 0.0}

    busy_then_ok = [{"code": "BUSY", "repeat": True, "line": 1}, {"code": "OK", "slot": 0, "line": 2}]
    if match_statuses(busy_then_ok, [status("BUSY"), status("BUSY"), status("OK")]):
        failures.append("BUSY* OK against BUSY BUSY OK: missed")
    if not match_statuses(busy_then_ok, [status("NOSLOT"), status("OK")]):
        failures.append("BUSY* OK against NOSLOT OK: passed")
    if not match_statuses(busy_then_ok, [status("OK"), status("OK")]):
        failures.append("BUSY* OK against OK OK: passed")
    if not match_statuses([{"code": "OK", "slot": 1, "line": 1}], [status("OK", 0)]):
        failures.append("OK slot 1 against OK slot 0: passed")

    poll = {"line": 1, "tags": [1, 2, 3], "check": [0x3C, 0x80000000, "==", 0, "MDIO&0x80000000==0"]}

    def mdio_reply(data):
        return [{"time": 0.0, "status": 0, "accesses": [(0x3C, data)]}]

    if poll_result(poll, {1: mdio_reply(0x80000000), 2: mdio_reply(0x1234), 3: mdio_reply(0x1234)})[0]:
        failures.append("poll met at its second read: missed")
    if not poll_result(poll, {1: mdio_reply(0x80000000), 2: mdio_reply(0x80001234), 3: []})[0]:
        failures.append("poll never met: passed")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["compile", "check"])
    parser.add_argument("scenario")
    parser.add_argument("--out", required=True)
    parser.add_argument("--cases", default="tests/cases")
    parser.add_argument("--cache", default="build/tbtop/cases")
    parser.add_argument("--model-tool", default="build/model/d2db_case")
    parser.add_argument("--mode", default="bit", choices=["bit", "fast"])
    arguments = parser.parse_args()
    try:
        if arguments.command == "compile":
            os.makedirs(arguments.out, exist_ok=True)
            compiler = Compiler(arguments.scenario, arguments.out, arguments.cases, arguments.cache,
                                arguments.model_tool, arguments.mode)
            compiler.compile()
            compiler.write()
        else:
            misses, notes, figures = check(arguments.out)
            for note in notes:
                print("note:", note)
            for miss in misses:
                print("miss:", miss)
            sys.exit(1 if misses else 0)
    except ScenarioError as error:
        sys.exit(f"scenario: {error}")


if __name__ == "__main__":
    main()
