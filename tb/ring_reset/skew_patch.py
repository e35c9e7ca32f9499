#!/usr/bin/env python3
# ============================================================================
# skew_patch.py : ring node units with skewed clears and sampling
# ============================================================================
import argparse
import hashlib
import os
import re
import sys

# Each clocked block is named by the first register that it assigns. The
# testbench sets the reset leaves of the blocks below by the leaf name on
# the left. A leaf takes the first block of its list that the unit has, so
# that release 1.2 and later RTL both fit, and a copy with none fails.
LEAVES = {
    "ring_node": {"request": ["pop_valid_q", "req_valid_q"], "stage_valid_q": ["stage_valid_q"]},
    "async_fifo": {"wr_gray_q": ["wr_gray_q"], "rd_gray_q": ["rd_gray_q"]},
    "sync_bit": {"sync_first_q": ["sync_first_q"]},
}

# Signal that the block of a leaf must sample
SAMPLES = {"request": "request_pop"}

# Every block cleared by these nets must be a leaf, since the testbench
# skews them and would otherwise leave a block at lag 0 unnoticed.
SKEWED = {
    "ring_node": ["fifo_core_rst_n", "fifo_ring_rst_n"],
    "async_fifo": ["wr_rst_n", "rd_rst_n"],
    "sync_bit": ["rst_n"],
}
COPIED = ["reset_sync", "clock_gate"]
GOLDEN = 0.6180339887498949

HEADER = re.compile(r"always\s*@\s*\(\s*posedge\s+(\w+)(?:\s+or\s+negedge\s+(\w+))?\s*\)\s*begin\b")
WORD = re.compile(r"\bbegin\b|\bend\b")


def matching_end(text, start):
    """Index just past the end that closes the begin ending at start."""
    depth = 1
    for match in WORD.finditer(text, start):
        depth += 1 if match.group() == "begin" else -1
        if depth == 0:
            return match.start(), match.end()
    raise ValueError("unbalanced begin at %d" % start)


def statement(text, start):
    """One statement from start: a begin/end group or up to its semicolon."""
    rest = text[start:]
    lead = len(rest) - len(rest.lstrip())
    start += lead
    if text.startswith("begin", start) and not re.match(r"\w", text[start + 5]):
        _, stop = matching_end(text, start + 5)
        return start, stop
    return start, text.index(";", start) + 1


def assigned(body):
    names = []
    for match in re.finditer(r"\b(\w+)\s*<=", body):
        if match.group(1) not in names:
            names.append(match.group(1))
    return names


def widths(text):
    found = {}
    for match in re.finditer(r"\breg\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(\w+)\s*;", text):
        high, low, name = match.groups()
        found[name] = int(high) - int(low) + 1 if high is not None else 1
    return found


class Unit:
    def __init__(self, name, text):
        self.name = name
        self.text = text
        self.widths = widths(text)
        self.bits = 0
        self.positions = []
        self.report = []
        self.leaves = []

    def position(self):
        """Index of the next sampled bit, placed evenly over the window."""
        self.bits += 1
        value = self.bits * GOLDEN
        self.positions.append(value - int(value))
        return self.bits - 1

    def rewrite(self, clock, reset, body, leaf_name):
        registers = assigned(body)
        key = registers[0]
        for name in registers:
            if name not in self.widths:
                raise ValueError("%s: no declaration of %s" % (self.name, name))

        # Reset branch and functional statement
        if reset is None:
            clear = None
            function = body.strip()
        else:
            head = re.match(r"\s*if\s*\(\s*!\s*%s\s*\)" % reset, body)
            if head is None:
                raise ValueError("%s: block of %s does not open with its clear" % (self.name, key))
            first, last = statement(body, head.end())
            clear = body[first:last]
            tail = re.match(r"\s*else\b", body[last:])
            if tail is None:
                raise ValueError("%s: block of %s has no else" % (self.name, key))
            function = body[last + tail.end():].strip()
        for name in registers:
            function = re.sub(r"\b%s\s*<=" % name, "%s_next =" % name, function)
        if "<=" in function:
            raise ValueError("%s: block of %s keeps a nonblocking assignment" % (self.name, key))

        lines = ["    // Skew model of the block of %s" % key]
        leaf = reset
        if reset is not None:
            leaf = "%s_reset_n" % leaf_name
            lines += [
                "    real %s_reset_lag = 0.0;" % leaf_name,
                "    reg  %s;" % leaf,
                "",
                "    always @(%s) %s <= #(%s_reset_lag) %s;" % (reset, leaf, leaf_name, reset),
                "",
            ]
        for name in registers:
            width = self.widths[name]
            vector = "[%d:0] " % (width - 1) if width > 1 else ""
            lines.append("    reg %s%s_next;" % (vector, name))
            lines.append("    reg %s%s_seen;" % (vector, name))
        lines += ["", "    always @* begin"]
        lines += ["        %s_next = %s;" % (name, name) for name in registers]
        lines += ["        " + line.strip() for line in function.splitlines()]
        lines += ["    end", ""]
        for name in registers:
            width = self.widths[name]
            for bit in range(width):
                select = "[%d]" % bit if width > 1 else ""
                lines.append("    always @(%s_next%s) %s_seen%s <= #(sample_lags[%d]) %s_next%s;"
                             % (name, select, name, select, self.position(), name, select))
            lines.append("")
        if reset is None:
            lines.append("    always @(posedge %s) begin" % clock)
            lines += ["        %s <= %s_seen;" % (name, name) for name in registers]
        else:
            lines.append("    always @(posedge %s or negedge %s) begin" % (clock, leaf))
            lines.append("        if (!%s) %s" % (leaf, clear.strip()))
            lines.append("        else begin")
            lines += ["            %s <= %s_seen;" % (name, name) for name in registers]
            lines.append("        end")
        lines.append("    end")
        self.report.append("%-10s %-15s %-24s %-18s %-16s %s" % (
            self.name, key, "%s_reset_lag" % leaf_name if reset else "-", reset or "-", clock, " ".join("%s[%d]" % (n, self.widths[n]) for n in registers)))
        return "\n".join(lines), key

    def blocks(self):
        """Clocked blocks outside the gated storage, in order."""
        found = []
        place = 0
        gated = set(re.findall(r"\.gated_clk\s*\(\s*(\w+)\s*\)", self.text))
        for match in HEADER.finditer(self.text):
            if match.start() < place:
                continue
            body_end, block_end = matching_end(self.text, match.end())
            # Storage entries on gated clocks keep their plain form
            if match.group(1) in gated:
                continue
            body = self.text[match.end():body_end]
            found.append((match.start(), block_end, match.group(1), match.group(2), body))
            place = block_end
        return found

    def patch(self):
        blocks = self.blocks()
        keys = [assigned(body)[0] for _, _, _, _, body in blocks]

        # Leaf of each block
        leaf_of = {}
        for leaf, names in LEAVES[self.name].items():
            chosen = next((name for name in names if name in keys), None)
            if chosen is None:
                raise ValueError("%s: no block for %s (any of %s)" % (self.name, leaf, names))
            body = blocks[keys.index(chosen)][4]
            if leaf in SAMPLES and not re.search(r"\b%s\b" % SAMPLES[leaf], body):
                raise ValueError("%s: block of %s, taken for %s, does not sample %s"
                                 % (self.name, chosen, leaf, SAMPLES[leaf]))
            leaf_of[chosen] = leaf
            self.leaves.append("%-10s %-15s %s" % (self.name, leaf, chosen))
        for (_, _, _, reset, _), key in zip(blocks, keys):
            if reset in SKEWED[self.name] and key not in leaf_of:
                raise ValueError("%s: block of %s is cleared by %s but has no leaf in the testbench"
                                 % (self.name, key, reset))

        out = []
        place = 0
        for (start, block_end, clock, reset, body), key in zip(blocks, keys):
            text, _ = self.rewrite(clock, reset, body, leaf_of.get(key, key))
            out.append(self.text[place:start])
            out.append(text.lstrip())
            place = block_end
        out.append(self.text[place:])
        text = "".join(out)

        # Sampling offset of every bit, set by the testbench. The lags are
        # worked out once per setting rather than in every event, which
        # saves about a third of the run time.
        ports = re.search(r"\bmodule\s+%s\b.*?\);" % self.name, text, re.S)
        common = [
            "",
            "",
            "    real    sample_window  = 0.0;",
            "    real    sample_shift   = 0.0;",
            "    integer sample_reverse = 0;",
            "    real    sample_lags [0:%d];" % (self.bits - 1),
            "",
            "    always @(sample_window or sample_shift or sample_reverse) begin",
        ]
        for index, position in enumerate(self.positions):
            common.append("        sample_lags[%d] = sample_shift + sample_window * (sample_reverse != 0 ? %.6f : %.6f);"
                          % (index, 1.0 - position, position))
        common.append("    end")
        return text[:ports.end()] + "\n".join(common) + text[ports.end():]


def main():
    parser = argparse.ArgumentParser(description="Copy of the ring node units with skewed clears")
    parser.add_argument("--rtl", required=True, help="folder of the units")
    parser.add_argument("--cell", required=True, help="model of the clock gate cell")
    parser.add_argument("--out", required=True, help="folder of the patched copy")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    written = []
    report = []
    leaves = []
    for name in list(LEAVES) + COPIED + ["cell"]:
        source = args.cell if name == "cell" else os.path.join(args.rtl, name + ".v")
        if not os.path.isfile(source):
            sys.exit("skew_patch: no file %s" % source)
        text = open(source).read()
        digest = hashlib.md5(text.encode()).hexdigest()
        if name in LEAVES:
            unit = Unit(name, text)
            text = unit.patch()
            report += unit.report
            leaves += unit.leaves
        target = os.path.join(args.out, os.path.basename(source))
        with open(target, "w") as handle:
            handle.write("// Written by tb/ring_reset/skew_patch.py from %s (md5 %s)\n" % (source, digest))
            handle.write("`timescale 1ns / 1ps\n")
            handle.write(text)
        written.append(target)

    # The port that release 1.2 still has
    node = open(os.path.join(args.rtl, "ring_node.v")).read()
    with open(os.path.join(args.out, "ring_node_ports.vh"), "w") as handle:
        handle.write("// Written by tb/ring_reset/skew_patch.py\n")
        if re.search(r"\binput\s+core_rst_sync_n\b", node):
            handle.write("`define RING_NODE_CORE_RST_SYNC\n")
    with open(os.path.join(args.out, "files.txt"), "w") as handle:
        handle.write("\n".join(written) + "\n")
    for line in leaves:
        print("LEAF  " + line)
    for line in report:
        print("PATCH " + line)


if __name__ == "__main__":
    try:
        main()
    except ValueError as error:
        sys.exit("skew_patch: %s" % error)
