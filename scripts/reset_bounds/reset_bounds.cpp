// Reset entry bounds of release 1.1, from every state of the block's reset
// and sync path (reset_path.sv, the RTL's own modules) and every sync_pulse
// pattern that the interface allows (pulses at least four clk_mac edges
// apart), in Verilator.
//
// Edge numbers: rst_n is sampled high at edge F and falls before edge F + 1;
// "the nth edge after rst_n falls" is F + n. A run holds rst_n low across
// k edges (F + 1 .. F + k), so R = F + k + 1 is the first edge that samples
// it high again.
//
// Figures:
//   outputs  the top clk_sym edge E from which every top clk_sym edge up to
//            R + 5 has the top's reset register (u_startup.reset) set
//            before it, as E - F, with rst_n low across 30 edges. The top's
//            clk_sym registers, which drive every output, take their reset
//            values at E and keep them.
//   whole    the top's clk_sym registers took the reset, and at R + 12 the
//            top's divider has the lane's count and hold, so the nine
//            dividers run in phase. "edges" is the least k from which every
//            longer low level gives a whole reset (k up to 30).
//
// Modes:
//   entry PART PARTS   the block in operation (reset and a sync pulse long
//                      before), rst_n falling at each of the four phases of
//                      its clk_sym, pulses sampled at F - 16 .. F + 20 (F = 20 cycles after that state)
//   powerup W PART PARTS
//                      every state of the 14 register bits of the top's
//                      part of the path (the synchronizer is held at 0),
//                      and the top's clk_sym gate open or shut at the first
//                      edge whatever its enable, rst_n low from power-up
//                      (F = 0), pulses sampled at edges 1 .. W; the lane's
//                      entry register and divider start at 0, since the
//                      lane's divider is in reset from F + 4 to R + 4
//                      whatever it held
// Each mode prints one line a figure; run.sh takes the worst over parts.
#include "Vreset_path.h"
#include "Vreset_path___024root.h"
#include "verilated.h"
#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <vector>

struct State { int rs1, rs2, st1, st2, st3, st4, sc, s2, s3, s4, tc, th, rr, rh, lr, ls, lc, lh; };

struct Result {
    int outputs;   // E - F, or -1 when the outputs never took the reset
    int whole;     // 1 when the whole block was reset
    int entered;   // first cycle after F with the top's divider in reset, or -1
};

static VerilatedContext *context;

#define ROOT(name) root->reset_path__DOT__##name

// gate: -1 leaves the top's clk_sym gate to its latch; 0 or 1 sets the
// latch before the first clk_mac edge, as when clk_mac starts without a
// whole low phase before that edge
static Result run(const State &s, int f, int k, long long base, unsigned long long mask, int gate = -1) {
    Vreset_path model{context};
    auto *root = model.rootp;
    ROOT(u_reset_sync__DOT__stage1) = s.rs1;
    ROOT(u_reset_sync__DOT__stage2) = s.rs2;
    ROOT(u_clock_pipe__DOT__reset_stage1) = s.st1;
    ROOT(u_clock_pipe__DOT__reset_stage2) = s.st2;
    ROOT(u_clock_pipe__DOT__reset_stage3) = s.st3;
    ROOT(u_clock_pipe__DOT__reset_stage4) = s.st4;
    ROOT(u_clock_pipe__DOT__sync_capture) = s.sc;
    ROOT(u_clock_pipe__DOT__sync_stage2) = s.s2;
    ROOT(u_clock_pipe__DOT__sync_stage3) = s.s3;
    ROOT(u_clock_pipe__DOT__sync_stage4) = s.s4;
    ROOT(u_clocks__DOT__count) = s.tc;
    ROOT(u_clocks__DOT__hold_left) = s.th;
    ROOT(u_startup__DOT__reset) = s.rr;
    ROOT(u_startup__DOT__reset_held) = s.rh;
    ROOT(rst) = s.lr;
    ROOT(sync_registered) = s.ls;
    ROOT(u_lane_clocks__DOT__count) = s.lc;
    ROOT(u_lane_clocks__DOT__hold_left) = s.lh;
    int release = f + k + 1, end = release + 12;
    int reset_seen = 0, from = -1, entered = -1;
    for (int n = 0; n < end; n++) {
        long long bit = n + 1 - base;
        model.rst_n = !(n >= f && n < f + k);
        model.sync_pulse = (bit >= 0 && bit < 64) ? (int)((mask >> bit) & 1) : 0;
        model.clk_mac = 0;
        model.eval();
        if (n == 0 && gate >= 0) ROOT(u_clocks__DOT__u_sym_gate__DOT__u_cell__DOT__int_fwire_IQ) = gate;
        int reset_before = model.top_reset;
        model.clk_mac = 1;
        model.eval();
        int edge = n + 1;
        if (model.top_clk_sym && edge > f && edge <= release + 5) {
            if (reset_before) {
                reset_seen = 1;
                if (from < 0) from = edge;
            } else {
                from = -1;
            }
        }
        if (entered < 0 && edge > f && ROOT(divider_reset)) entered = edge;
    }
    Result result;
    result.outputs = from < 0 ? -1 : from - f;
    result.whole = reset_seen && from >= 0 &&
        ROOT(u_clocks__DOT__count) == ROOT(u_lane_clocks__DOT__count) &&
        ROOT(u_clocks__DOT__hold_left) == ROOT(u_lane_clocks__DOT__hold_left);
    result.entered = entered;
    return result;
}

// The least k from which every longer low level up to 30 gives a whole
// reset. Once the top's divider is in reset by cycle R + 4, the run up to
// that cycle is the same as with 30 edges, and the reset is whole, so only
// shorter levels are run.
static int edges_needed(const State &s, int f, long long base, unsigned long long mask, const Result &full,
                        int gate = -1) {
    if (!full.whole) return 31;
    int limit = full.entered < 0 ? 30 : std::min(30, full.entered - f - 5);
    int bad = 0;
    for (int k = 1; k < limit; k++) {
        if (!run(s, f, k, base, mask, gate).whole) bad = k;
    }
    return bad + 1;
}

// pulse patterns over w edges, at least four apart
static std::vector<unsigned long long> patterns(int w) {
    std::vector<unsigned long long> out;
    struct Item { int next; unsigned long long mask; };
    std::vector<Item> stack{{0, 0}};
    while (!stack.empty()) {
        Item item = stack.back();
        stack.pop_back();
        out.push_back(item.mask);
        for (int p = item.next; p < w; p++) stack.push_back({p + 4, item.mask | (1ULL << p)});
    }
    return out;
}

static State read_state(Vreset_path &model) {
    auto *root = model.rootp;
    State s;
    s.rs1 = ROOT(u_reset_sync__DOT__stage1); s.rs2 = ROOT(u_reset_sync__DOT__stage2);
    s.st1 = ROOT(u_clock_pipe__DOT__reset_stage1); s.st2 = ROOT(u_clock_pipe__DOT__reset_stage2);
    s.st3 = ROOT(u_clock_pipe__DOT__reset_stage3); s.st4 = ROOT(u_clock_pipe__DOT__reset_stage4);
    s.sc = ROOT(u_clock_pipe__DOT__sync_capture); s.s2 = ROOT(u_clock_pipe__DOT__sync_stage2);
    s.s3 = ROOT(u_clock_pipe__DOT__sync_stage3); s.s4 = ROOT(u_clock_pipe__DOT__sync_stage4);
    s.tc = ROOT(u_clocks__DOT__count); s.th = ROOT(u_clocks__DOT__hold_left);
    s.rr = ROOT(u_startup__DOT__reset); s.rh = ROOT(u_startup__DOT__reset_held);
    s.lr = ROOT(rst); s.ls = ROOT(sync_registered);
    s.lc = ROOT(u_lane_clocks__DOT__count); s.lh = ROOT(u_lane_clocks__DOT__hold_left);
    return s;
}

// The block in operation: reset across 30 edges from power-up, a sync
// pulse sampled at edge 100, and the state read at the end of cycle c
static State in_operation(int cycles) {
    Vreset_path model{context};
    for (int n = 0; n < cycles; n++) {
        model.rst_n = !(n < 30);
        model.sync_pulse = (n + 1 == 100);
        model.clk_mac = 0;
        model.eval();
        model.clk_mac = 1;
        model.eval();
    }
    return read_state(model);
}

struct Worst {
    int outputs[4] = {-1, -1, -1, -1};   // no pulse, one pulse, pulses on one grid, any
    int edges[4] = {0, 0, 0, 0};
    int runs = 0;
    long long count = 0;
    void add(int kind_none, int kind_one, int kind_grid, int outputs_value, int edges_value) {
        int kinds[4] = {kind_none, kind_one, kind_grid, 1};
        for (int i = 0; i < 4; i++) {
            if (!kinds[i]) continue;
            outputs[i] = std::max(outputs[i], outputs_value);
            edges[i] = std::max(edges[i], edges_value);
        }
    }
    void print(const char *mode) {
        const char *names[4] = {"no_pulse", "one_pulse", "one_grid", "any"};
        for (int i = 0; i < 4; i++) {
            printf("%s outputs %s %d\n", mode, names[i], outputs[i]);
            printf("%s edges %s %d\n", mode, names[i], edges[i]);
        }
        printf("%s runs %lld\n", mode, count);
    }
};

static int on_one_grid(unsigned long long mask, long long base) {
    int grid = -1;
    for (int b = 0; b < 64; b++) {
        if (!((mask >> b) & 1)) continue;
        int g = (int)(((base + b) % 4 + 4) % 4);
        if (grid >= 0 && g != grid) return 0;
        grid = g;
    }
    return 1;
}

int main(int argc, char **argv) {
    context = new VerilatedContext;
    if (argc < 2) {
        fprintf(stderr, "usage: reset_bounds entry PART PARTS | powerup W PART PARTS\n");
        return 2;
    }
    Worst worst;
    if (!strcmp(argv[1], "entry") && argc == 4) {
        int part = atoi(argv[2]), parts = atoi(argv[3]);
        const int window = 37, before = 16, f = 20;
        std::vector<unsigned long long> masks = patterns(window);
        int single[window];
        std::fill(single, single + window, -1);
        long long index = 0;
        for (int phase = 0; phase < 4; phase++) {
            State start = in_operation(300 + phase);
            long long base = f - before;
            for (unsigned long long mask : masks) {
                if (index++ % parts != part) continue;
                int pulses = __builtin_popcountll(mask);
                Result full = run(start, f, 30, base, mask);
                worst.count++;
                if (full.outputs < 0) {
                    printf("entry no_reset phase %d mask %llx\n", phase, mask);
                    continue;
                }
                int edges = edges_needed(start, f, base, mask, full);
                worst.add(pulses == 0, pulses <= 1, on_one_grid(mask, base), full.outputs, edges);
                if (pulses == 1) {
                    int b = __builtin_ctzll(mask);
                    single[b] = std::max(single[b], full.outputs);
                }
            }
        }
        worst.print("entry");
        for (int b = 0; b < window; b++) {
            if (single[b] >= 0) printf("entry single %d %d\n", b - before, single[b]);
        }
    } else if (!strcmp(argv[1], "powerup") && argc == 5) {
        int window = atoi(argv[2]), part = atoi(argv[3]), parts = atoi(argv[4]);
        std::vector<unsigned long long> masks = patterns(window);
        for (unsigned bits = 0; bits < (1u << 15); bits++) {
            if ((int)(bits % parts) != part) continue;
            // rst_n low from power-up holds the synchronizer at 0
            State s{};
            s.st1 = bits & 1; s.st2 = (bits >> 1) & 1; s.st3 = (bits >> 2) & 1; s.st4 = (bits >> 3) & 1;
            s.sc = (bits >> 4) & 1; s.s2 = (bits >> 5) & 1; s.s3 = (bits >> 6) & 1; s.s4 = (bits >> 7) & 1;
            s.tc = (bits >> 8) & 3; s.th = (bits >> 10) & 3; s.rr = (bits >> 12) & 1; s.rh = (bits >> 13) & 1;
            int gate = (bits >> 14) & 1;
            for (unsigned long long mask : masks) {
                int pulses = __builtin_popcountll(mask);
                Result full = run(s, 0, 30, 1, mask, gate);
                worst.count++;
                if (full.outputs < 0) {
                    printf("powerup no_reset state %x mask %llx\n", bits, mask);
                    continue;
                }
                int edges = edges_needed(s, 0, 1, mask, full, gate);
                worst.add(pulses == 0, pulses <= 1, on_one_grid(mask, 1), full.outputs, edges);
            }
        }
        worst.print("powerup");
    } else {
        fprintf(stderr, "usage: reset_bounds entry PART PARTS | powerup W PART PARTS\n");
        return 2;
    }
    delete context;
    return 0;
}
