// Three-valued bit-parallel simulator of the test model written by atpg/model.py
#include <algorithm>
#include <atomic>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <iostream>
#include <sstream>
#include <stdexcept>
#include <string>
#include <thread>
#include <vector>

using namespace std;
using u64 = uint64_t;

static const u64 ALL = ~0ULL;
enum { GATE = 0, CONST0 = 1, CONST1 = 2, XSRC = 3, SOURCE = 4 };

static void fail(const string& message) {
    cerr << "fsim: " << message << "\n";
    exit(2);
}

// circuit

struct Circuit {
    vector<int> type_inputs, type_inverted, type_cubes, type_start, type_data;
    int count = 0;
    vector<int> kind, type, capture_x, input_start, input_list, fanout_start, fanout_list, level;
    int max_level = 0, max_inputs = 0;
    int flops = 0;
    vector<int> state_node, next_node, domain, flop_of_next, flop_of_state;
    int scan_enable = -1, resets[3] = {-1, -1, -1};
    vector<int> chain_in, chain_out;
    vector<vector<int>> chain_flops;
    vector<int> enable_of_icg;  // en nodes: input 0 is ENA
    vector<char> is_enable;

    void read(const string& path) {
        ifstream in(path);
        if (!in) fail("cannot read " + path);
        string word;
        int version, types;
        in >> word >> version;
        if (word != "circuit" || version != 1) fail("not a circuit file: " + path);
        in >> word >> types;
        type_start.push_back(0);
        for (int t = 0; t < types; t++) {
            int n, inverted, cubes;
            in >> n >> inverted >> cubes;
            type_inputs.push_back(n);
            type_inverted.push_back(inverted);
            type_cubes.push_back(cubes);
            for (int c = 0; c < cubes; c++) {
                int length;
                in >> length;
                type_data.push_back(length);
                for (int l = 0; l < length; l++) {
                    int literal;
                    in >> literal;
                    type_data.push_back(literal);
                }
            }
            type_start.push_back((int)type_data.size());
        }
        in >> word >> count;
        kind.resize(count); type.resize(count); capture_x.resize(count); level.assign(count, 0);
        input_start.push_back(0);
        for (int node = 0; node < count; node++) {
            int n;
            in >> kind[node] >> type[node] >> capture_x[node] >> n;
            max_inputs = max(max_inputs, n);
            for (int i = 0; i < n; i++) {
                int source;
                in >> source;
                if (source >= node) fail("circuit nodes are not in level order");
                input_list.push_back(source);
                level[node] = max(level[node], level[source] + 1);
            }
            input_start.push_back((int)input_list.size());
            max_level = max(max_level, level[node]);
        }
        in >> word >> flops;
        state_node.resize(flops); next_node.resize(flops); domain.resize(flops);
        flop_of_next.assign(count, -1);
        flop_of_state.assign(count, -1);
        for (int f = 0; f < flops; f++) {
            in >> state_node[f] >> next_node[f] >> domain[f];
            flop_of_next[next_node[f]] = f;
            flop_of_state[state_node[f]] = f;
        }
        in >> word >> scan_enable >> resets[0] >> resets[1] >> resets[2];
        int chains;
        in >> word >> chains;
        for (int c = 0; c < chains; c++) {
            int source, sink, length;
            in >> source >> sink >> length;
            chain_in.push_back(source);
            chain_out.push_back(sink);
            vector<int> members(length);
            for (int i = 0; i < length; i++) in >> members[i];
            chain_flops.push_back(members);
        }
        int icgs;
        in >> word >> icgs;
        if (word != "enables") fail("circuit file has no enables section");
        is_enable.assign(count, 0);
        for (int i = 0; i < icgs; i++) {
            int node;
            in >> node;
            enable_of_icg.push_back(node);
            is_enable[node] = 1;
        }
        in >> word;
        if (word != "end") fail("circuit file is cut short");
        vector<int> counts(count + 1, 0);
        for (int node = 0; node < count; node++)
            for (int i = input_start[node]; i < input_start[node + 1]; i++) counts[input_list[i] + 1]++;
        for (int node = 0; node < count; node++) counts[node + 1] += counts[node];
        fanout_start = counts;
        fanout_list.assign(input_list.size(), 0);
        vector<int> fill(counts.begin(), counts.end() - 1);
        for (int node = 0; node < count; node++)
            for (int i = input_start[node]; i < input_start[node + 1]; i++) fanout_list[fill[input_list[i]]++] = node;
    }

    inline void evaluate(int t, const u64* a1, const u64* a0, u64& o1, u64& o0) const {
        const int* p = &type_data[type_start[t]];
        int cubes = type_cubes[t];
        u64 any = 0, every = ALL;
        for (int c = 0; c < cubes; c++) {
            int length = *p++;
            u64 t1 = ALL, t0 = 0;
            for (int l = 0; l < length; l++) {
                int literal = *p++;
                int i = literal >> 1;
                if (literal & 1) { t1 &= a0[i]; t0 |= a1[i]; }
                else { t1 &= a1[i]; t0 |= a0[i]; }
            }
            any |= t1;
            every &= t0;
        }
        if (type_inverted[t]) { o1 = every; o0 = any; }
        else { o1 = any; o0 = every; }
    }
};

// patterns and faults

struct Pattern {
    int domain, pulses;
    int resets[3];
    string state;
};

static vector<Pattern> read_patterns(const string& path, int flops) {
    ifstream in(path);
    if (!in) fail("cannot read " + path);
    string word;
    int count;
    in >> word >> count;
    if (word != "patterns") fail("not a pattern list: " + path);
    vector<Pattern> patterns(count);
    for (auto& p : patterns) {
        string resets;
        in >> p.domain >> p.pulses >> resets >> p.state;
        if ((int)p.state.size() != flops || resets.size() != 3) fail("bad pattern line in " + path);
        for (int r = 0; r < 3; r++) p.resets[r] = resets[r] == '1' ? 1 : resets[r] == '0' ? 0 : 2;
    }
    return patterns;
}

struct Injection {
    char what;  // S stem, P pin, K flop clock stopped, L latch held
    int node, position, value;
};

struct Fault {
    int id;
    int value;  // stuck value; for transitions the initial value
    vector<Injection> injections;
    vector<int> chains, need_data, need_enable;
};

static vector<Fault> read_faults(const string& path) {
    ifstream in(path);
    if (!in) fail("cannot read " + path);
    string word;
    int count;
    in >> word >> count;
    if (word != "faults") fail("not a fault list: " + path);
    vector<Fault> faults(count);
    for (auto& f : faults) {
        int n;
        in >> f.id >> f.value >> n;
        for (int i = 0; i < n; i++) {
            Injection j{};
            in >> j.what;
            if (j.what == 'S') in >> j.node >> j.value;
            else if (j.what == 'P') in >> j.node >> j.position >> j.value;
            else if (j.what == 'K') { in >> j.node; j.position = 0; j.value = 0; }
            else if (j.what == 'L') { in >> j.node; j.value = -1; }
            else fail("bad injection in " + path);
            f.injections.push_back(j);
        }
        int a, b, c;
        in >> a;
        f.chains.resize(a);
        for (auto& x : f.chains) in >> x;
        in >> b;
        f.need_data.resize(b);
        for (auto& x : f.need_data) in >> x;
        in >> c;
        f.need_enable.resize(c);
        for (auto& x : f.need_enable) in >> x;
        if (!in) fail("fault list " + path + " is cut short");
    }
    return faults;
}

// good machine of a block of 64 patterns

struct Block {
    int first, lanes;
    u64 valid;
    vector<u64> state1, state0;   // loaded state
    u64 reset1[3], reset0[3];
    u64 domain_mask[8];
};

static Block make_block(const Circuit& C, const vector<Pattern>& patterns, int first) {
    Block b;
    b.first = first;
    b.lanes = min(64, (int)patterns.size() - first);
    b.valid = b.lanes == 64 ? ALL : ((1ULL << b.lanes) - 1);
    b.state1.assign(C.flops, 0);
    b.state0.assign(C.flops, 0);
    for (int r = 0; r < 3; r++) b.reset1[r] = b.reset0[r] = 0;
    for (auto& m : b.domain_mask) m = 0;
    for (int lane = 0; lane < b.lanes; lane++) {
        const Pattern& p = patterns[first + lane];
        u64 bit = 1ULL << lane;
        for (int f = 0; f < C.flops; f++) {
            char c = p.state[f];
            if (c == '1') b.state1[f] |= bit;
            else if (c == '0') b.state0[f] |= bit;
        }
        for (int r = 0; r < 3; r++) {
            if (p.resets[r] == 1) b.reset1[r] |= bit;
            else if (p.resets[r] == 0) b.reset0[r] |= bit;
        }
        if (p.domain >= 0 && p.domain < 8) b.domain_mask[p.domain] |= bit;
    }
    return b;
}

// capture frame: scan_en 0, scan_in 0, lockups X
static void frame(const Circuit& C, const vector<u64>& s1, const vector<u64>& s0, const Block& b,
                  vector<u64>& v1, vector<u64>& v0) {
    vector<u64> a1(C.max_inputs + 1), a0(C.max_inputs + 1);
    for (int node = 0; node < C.count; node++) {
        switch (C.kind[node]) {
        case CONST0: v1[node] = 0; v0[node] = ALL; break;
        case CONST1: v1[node] = ALL; v0[node] = 0; break;
        case XSRC: v1[node] = 0; v0[node] = 0; break;
        case SOURCE: {
            int f = C.flop_of_state[node];
            if (f >= 0) { v1[node] = s1[f]; v0[node] = s0[f]; }
            else if (node == C.resets[0] || node == C.resets[1] || node == C.resets[2]) {
                int r = node == C.resets[0] ? 0 : node == C.resets[1] ? 1 : 2;
                v1[node] = b.reset1[r]; v0[node] = b.reset0[r];
            } else { v1[node] = 0; v0[node] = ALL; }  // scan_en and scan_in held 0
            break;
        }
        default:
            if (C.capture_x[node]) { v1[node] = 0; v0[node] = 0; break; }
            int k = 0;
            for (int i = C.input_start[node]; i < C.input_start[node + 1]; i++, k++) {
                a1[k] = v1[C.input_list[i]];
                a0[k] = v0[C.input_list[i]];
            }
            C.evaluate(C.type[node], a1.data(), a0.data(), v1[node], v0[node]);
        }
    }
}

struct Good {
    vector<u64> v1, v0;      // observed frame
    vector<u64> h1, h0;      // launch frame (transition)
    vector<u64> observe;     // lanes observed at each flop
};

static Good good_machine(const Circuit& C, const Block& b, bool transition) {
    Good g;
    g.v1.assign(C.count, 0); g.v0.assign(C.count, 0);
    frame(C, b.state1, b.state0, b, g.v1, g.v0);
    g.observe.assign(C.flops, 0);
    if (transition) {
        g.h1 = g.v1; g.h0 = g.v0;
        vector<u64> s1 = b.state1, s0 = b.state0;
        for (int f = 0; f < C.flops; f++)
            if (C.domain[f] == 0) { s1[f] = g.h1[C.next_node[f]]; s0[f] = g.h0[C.next_node[f]]; }
        frame(C, s1, s0, b, g.v1, g.v0);
        for (int f = 0; f < C.flops; f++) g.observe[f] = C.domain[f] == 0 ? b.valid : 0;
    } else {
        for (int f = 0; f < C.flops; f++) g.observe[f] = b.domain_mask[C.domain[f]] & b.valid;
    }
    return g;
}

// single-fault propagation from the fault site through its fanout, 64 patterns at once

struct Scratch {
    vector<u64> f1, f0;
    vector<unsigned> stamp, queued;
    unsigned epoch = 0;
    vector<vector<int>> bucket;
    vector<u64> a1, a0;
    explicit Scratch(const Circuit& C) {
        f1.assign(C.count, 0); f0.assign(C.count, 0);
        stamp.assign(C.count, 0); queued.assign(C.count, 0);
        bucket.resize(C.max_level + 1);
        a1.resize(C.max_inputs + 1); a0.resize(C.max_inputs + 1);
    }
};

static void propagate(const Circuit& C, const Good& g, const Fault& fault, u64 act, Scratch& s, u64& detected,
                      u64& possible) {
    detected = possible = 0;
    s.epoch++;
    int low = C.max_level + 1, high = -1;
    auto schedule = [&](int node) {
        if (s.queued[node] == s.epoch) return;
        s.queued[node] = s.epoch;
        s.bucket[C.level[node]].push_back(node);
        low = min(low, C.level[node]);
        high = max(high, C.level[node]);
    };
    for (const auto& j : fault.injections)
        if (j.what == 'S' || j.what == 'P' || j.what == 'K') schedule(j.node);
    for (int l = low; l <= high && l <= C.max_level; l++) {
        auto& list = s.bucket[l];
        for (size_t q = 0; q < list.size(); q++) {
            int node = list[q];
            u64 o1, o0;
            const Injection* stem = nullptr;
            for (const auto& j : fault.injections)
                if (j.what == 'S' && j.node == node) stem = &j;
            if (stem) {
                u64 v1 = stem->value ? act : 0, v0 = stem->value ? 0 : act;
                o1 = (g.v1[node] & ~act) | v1;
                o0 = (g.v0[node] & ~act) | v0;
            } else {
                if (C.kind[node] != GATE || C.capture_x[node]) continue;
                int k = 0;
                for (int i = C.input_start[node]; i < C.input_start[node + 1]; i++, k++) {
                    int source = C.input_list[i];
                    if (s.stamp[source] == s.epoch) { s.a1[k] = s.f1[source]; s.a0[k] = s.f0[source]; }
                    else { s.a1[k] = g.v1[source]; s.a0[k] = g.v0[source]; }
                }
                for (const auto& j : fault.injections)
                    if ((j.what == 'P' || j.what == 'K') && j.node == node) {
                        u64 v1 = j.value ? act : 0, v0 = j.value ? 0 : act;
                        s.a1[j.position] = (s.a1[j.position] & ~act) | v1;
                        s.a0[j.position] = (s.a0[j.position] & ~act) | v0;
                    }
                C.evaluate(C.type[node], s.a1.data(), s.a0.data(), o1, o0);
            }
            if (o1 == g.v1[node] && o0 == g.v0[node]) continue;
            s.f1[node] = o1; s.f0[node] = o0; s.stamp[node] = s.epoch;
            int f = C.flop_of_next[node];
            if (f >= 0) {
                u64 observe = g.observe[f];
                u64 good_known = g.v1[node] | g.v0[node], faulty_known = o1 | o0;
                detected |= observe & good_known & faulty_known & (g.v1[node] ^ o1);
                possible |= observe & good_known & ~faulty_known;
            }
            for (int i = C.fanout_start[node]; i < C.fanout_start[node + 1]; i++) schedule(C.fanout_list[i]);
        }
        list.clear();
    }
}

static int site_node(const Circuit& C, const Injection& j) {
    if (j.what == 'S') return j.node;
    return C.input_list[C.input_start[j.node] + j.position];
}

static int threads_wanted = 1;

template <typename Work>
static void parallel(int count, Work work) {
    int n = max(1, min(threads_wanted, count));
    atomic<int> next(0);
    vector<thread> pool;
    for (int t = 0; t < n; t++)
        pool.emplace_back([&, t]() {
            for (;;) {
                int i = next.fetch_add(1);
                if (i >= count) break;
                work(t, i);
            }
        });
    for (auto& th : pool) th.join();
}

// fault simulation with dropping
static int command_fault(const Circuit& C, const string& pattern_path, const string& fault_path,
                         const string& out_path, bool transition) {
    auto patterns = read_patterns(pattern_path, C.flops);
    auto faults = read_faults(fault_path);
    vector<long> first(faults.size(), -1);
    vector<char> possible(faults.size(), 0);
    vector<Scratch> scratch;
    for (int t = 0; t < max(1, threads_wanted); t++) scratch.emplace_back(C);
    for (size_t start = 0; start < patterns.size(); start += 64) {
        Block b = make_block(C, patterns, (int)start);
        Good g = good_machine(C, b, transition);
        vector<int> active;
        for (size_t i = 0; i < faults.size(); i++)
            if (first[i] < 0) active.push_back((int)i);
        parallel((int)active.size(), [&](int t, int k) {
            const Fault& fault = faults[active[k]];
            u64 act = b.valid;
            if (transition) {
                int site = site_node(C, fault.injections[0]);
                act &= fault.value ? g.h1[site] : g.h0[site];
            }
            if (!act) return;
            u64 detected, maybe;
            propagate(C, g, fault, act, scratch[t], detected, maybe);
            if (detected) first[active[k]] = (long)start + __builtin_ctzll(detected);
            if (maybe) possible[active[k]] = 1;
        });
    }
    FILE* out = fopen(out_path.c_str(), "w");
    if (!out) fail("cannot write " + out_path);
    for (size_t i = 0; i < faults.size(); i++) fprintf(out, "%d %ld %d\n", faults[i].id, first[i], (int)possible[i]);
    fclose(out);
    return 0;
}

// per-pattern detection masks, no dropping: which patterns detect each fault (for reverse-order compaction)
static int command_good(const Circuit& C, const string& pattern_path, const string& out_path, bool transition) {
    auto patterns = read_patterns(pattern_path, C.flops);
    FILE* out = fopen(out_path.c_str(), "w");
    if (!out) fail("cannot write " + out_path);
    string line(C.flops, 'X');
    for (size_t start = 0; start < patterns.size(); start += 64) {
        Block b = make_block(C, patterns, (int)start);
        Good g = good_machine(C, b, transition);
        for (int lane = 0; lane < b.lanes; lane++) {
            const Pattern& p = patterns[start + lane];
            u64 bit = 1ULL << lane;
            for (int f = 0; f < C.flops; f++) {
                bool pulsed = transition ? C.domain[f] == 0 : C.domain[f] == p.domain;
                u64 one, zero;
                if (pulsed) { one = g.v1[C.next_node[f]]; zero = g.v0[C.next_node[f]]; }
                else { one = b.state1[f]; zero = b.state0[f]; }
                line[f] = (one & bit) ? '1' : (zero & bit) ? '0' : 'X';
            }
            fprintf(out, "%s\n", line.c_str());
        }
    }
    fclose(out);
    return 0;
}

// chain test in shift: load the given bits, then unload while shifting zeros, several faults per word

struct ShiftRun {
    vector<u64> v1, v0, s1, s0;
    vector<u64> a1, a0;
};

static void shift_simulate(const Circuit& C, const vector<string>& load, const vector<int>& nodes,
                           const vector<int>& flops, const vector<int>& chains, const vector<Fault*>& lanes,
                           int initial, vector<vector<u64>>& strobes, ShiftRun& r) {
    int length = (int)load[0].size();
    r.v1.assign(C.count, 0); r.v0.assign(C.count, 0);
    r.s1.assign(C.flops, 0); r.s0.assign(C.flops, 0);
    r.a1.resize(C.max_inputs + 1); r.a0.resize(C.max_inputs + 1);
    // per node overrides
    vector<vector<pair<int, pair<u64, u64>>>> pin_override;  // position, (mask1, mask0)
    vector<int> pin_index(C.count, -1);
    vector<u64> stem_mask(C.count, 0), stem1(C.count, 0);
    for (size_t lane = 0; lane < lanes.size(); lane++) {
        u64 bit = 1ULL << lane;
        for (const auto& j : lanes[lane]->injections) {
            if (j.what == 'S' || j.what == 'L') {
                int value = j.what == 'L' ? initial : j.value;
                stem_mask[j.node] |= bit;
                if (value) stem1[j.node] |= bit;
            } else {
                if (pin_index[j.node] < 0) { pin_index[j.node] = (int)pin_override.size(); pin_override.emplace_back(); }
                pin_override[pin_index[j.node]].push_back({j.position, {j.value ? bit : 0, j.value ? 0 : bit}});
                if (j.what == 'K') {
                    int f = C.flop_of_next[j.node];
                    if (initial) r.s1[f] |= bit; else r.s0[f] |= bit;
                }
            }
        }
    }
    for (auto& row : strobes) row.assign(length, 0);
    for (int cycle = 0; cycle < 2 * length; cycle++) {
        bool unloading = cycle >= length;
        for (int node : nodes) {
            u64 o1, o0;
            switch (C.kind[node]) {
            case CONST0: o1 = 0; o0 = ALL; break;
            case CONST1: o1 = ALL; o0 = 0; break;
            case XSRC: o1 = 0; o0 = 0; break;
            case SOURCE: {
                int f = C.flop_of_state[node];
                if (f >= 0) { o1 = r.s1[f]; o0 = r.s0[f]; break; }
                o1 = ALL; o0 = 0;  // scan_en and resets at 1
                for (size_t c = 0; c < C.chain_in.size(); c++)
                    if (C.chain_in[c] == node) {
                        bool bit = !unloading && load[c][cycle] == '1';
                        o1 = bit ? ALL : 0; o0 = bit ? 0 : ALL;
                    }
                break;
            }
            default: {
                int k = 0;
                for (int i = C.input_start[node]; i < C.input_start[node + 1]; i++, k++) {
                    r.a1[k] = r.v1[C.input_list[i]];
                    r.a0[k] = r.v0[C.input_list[i]];
                }
                if (pin_index[node] >= 0)
                    for (auto& o : pin_override[pin_index[node]]) {
                        u64 m = o.second.first | o.second.second;
                        r.a1[o.first] = (r.a1[o.first] & ~m) | o.second.first;
                        r.a0[o.first] = (r.a0[o.first] & ~m) | o.second.second;
                    }
                C.evaluate(C.type[node], r.a1.data(), r.a0.data(), o1, o0);
            }
            }
            if (stem_mask[node]) {
                o1 = (o1 & ~stem_mask[node]) | stem1[node];
                o0 = (o0 & ~stem_mask[node]) | (stem_mask[node] & ~stem1[node]);
            }
            r.v1[node] = o1; r.v0[node] = o0;
        }
        if (unloading)
            for (size_t k = 0; k < chains.size(); k++) {
                int c = chains[k];
                int out = C.chain_out[c];
                strobes[k][cycle - length] = 0;
                // strobe as two masks packed: known ones in strobes, zeros tracked below
                strobes[k][cycle - length] = r.v1[out];
                strobes[chains.size() + k][cycle - length] = r.v0[out];
            }
        for (int f : flops) { r.s1[f] = r.v1[C.next_node[f]]; r.s0[f] = r.v0[C.next_node[f]]; }
    }
}

static vector<int> closure(const Circuit& C, const vector<int>& chains, const vector<char>& need_data,
                           const vector<char>& need_enable, vector<int>& flops) {
    vector<char> mark(C.count, 0);
    vector<int> stack;
    for (int c : chains) stack.push_back(C.chain_out[c]);
    while (!stack.empty()) {
        int node = stack.back();
        stack.pop_back();
        if (mark[node]) continue;
        mark[node] = 1;
        int f = C.flop_of_state[node];
        if (f >= 0) { stack.push_back(C.next_node[f]); continue; }
        f = C.flop_of_next[node];
        for (int i = C.input_start[node], k = 0; i < C.input_start[node + 1]; i++, k++) {
            if (f >= 0 && k == 3 && !need_data[f]) continue;
            if (C.is_enable[node] && k == 0 && !need_enable[node]) continue;
            stack.push_back(C.input_list[i]);
        }
    }
    vector<int> nodes;
    for (int node = 0; node < C.count; node++)
        if (mark[node]) {
            nodes.push_back(node);
            if (C.flop_of_state[node] >= 0) flops.push_back(C.flop_of_state[node]);
        }
    return nodes;
}

static int command_chain(const Circuit& C, const string& load_path, const string& fault_path, const string& out_path) {
    ifstream in(load_path);
    if (!in) fail("cannot read " + load_path);
    vector<string> load(C.chain_in.size());
    for (auto& line : load) in >> line;
    if (!in || load.empty()) fail("load file " + load_path + " is cut short");
    auto faults = read_faults(fault_path);

    // good machine
    vector<int> every_chain;
    for (size_t c = 0; c < C.chain_in.size(); c++) every_chain.push_back((int)c);
    vector<char> none_data(C.flops, 0), none_enable(C.count, 0);
    vector<int> good_flops;
    auto good_nodes = closure(C, every_chain, none_data, none_enable, good_flops);
    vector<vector<u64>> good(2 * every_chain.size());
    ShiftRun run;
    shift_simulate(C, load, good_nodes, good_flops, every_chain, {}, 0, good, run);

    // words of faults, in the order given
    vector<char> detected(faults.size(), 0);
    int words = ((int)faults.size() + 63) / 64;
    parallel(words, [&](int, int w) {
        vector<Fault*> lanes;
        bool held = false;
        vector<char> chain_used(C.chain_in.size(), 0), need_data(C.flops, 0), need_enable(C.count, 0);
        for (int i = w * 64; i < min((int)faults.size(), w * 64 + 64); i++) {
            lanes.push_back(&faults[i]);
            for (auto& j : faults[i].injections) held |= j.what == 'K' || j.what == 'L';
            for (int c : faults[i].chains) chain_used[c] = 1;
            for (int f : faults[i].need_data) need_data[f] = 1;
            for (int e : faults[i].need_enable) need_enable[e] = 1;
        }
        vector<int> chains;
        for (size_t c = 0; c < chain_used.size(); c++)
            if (chain_used[c]) chains.push_back((int)c);
        vector<int> flops;
        auto nodes = closure(C, chains, need_data, need_enable, flops);
        vector<vector<u64>> strobes(2 * chains.size());
        vector<u64> seen_per_chain[2];
        u64 unknown = 0;
        ShiftRun r;
        for (int initial = 0; initial < (held ? 2 : 1); initial++) {
            shift_simulate(C, load, nodes, flops, chains, lanes, initial, strobes, r);
            seen_per_chain[initial].assign(chains.size(), 0);
            for (size_t k = 0; k < chains.size(); k++) {
                int c = chains[k];
                int n = (int)C.chain_flops[c].size();
                for (int t = 0; t < n; t++) {
                    u64 g1 = good[c][t], g0 = good[every_chain.size() + c][t];
                    u64 f1 = strobes[k][t], f0 = strobes[chains.size() + k][t];
                    if (g1 & 1) seen_per_chain[initial][k] |= f0;
                    else if (g0 & 1) seen_per_chain[initial][k] |= f1;
                    if ((g1 | g0) & 1) unknown |= ~(f1 | f0);
                }
            }
        }
        u64 found = 0;
        for (size_t k = 0; k < chains.size(); k++)
            found |= held ? (seen_per_chain[0][k] & seen_per_chain[1][k]) : seen_per_chain[0][k];
        for (size_t lane = 0; lane < lanes.size(); lane++) {
            if (found >> lane & 1) detected[w * 64 + lane] = 1;
            else if (unknown >> lane & 1) detected[w * 64 + lane] = 2;
        }
    });

    FILE* out = fopen(out_path.c_str(), "w");
    if (!out) fail("cannot write " + out_path);
    for (size_t c = 0; c < every_chain.size(); c++) {
        int n = (int)C.chain_flops[c].size();
        string expect;
        for (int t = 0; t < n; t++) {
            u64 g1 = good[c][t], g0 = good[every_chain.size() + c][t];
            expect += (g1 & 1) ? '1' : (g0 & 1) ? '0' : 'X';
        }
        fprintf(out, "expect %zu %s\n", c, expect.c_str());
    }
    for (size_t i = 0; i < faults.size(); i++)
        fprintf(out, "%d %d %d\n", faults[i].id, detected[i] == 1, detected[i] == 2);
    fclose(out);
    return 0;
}

int main(int argc, char** argv) {
    vector<string> args;
    for (int i = 1; i < argc; i++) {
        string a = argv[i];
        if (a == "--threads" && i + 1 < argc) threads_wanted = max(1, atoi(argv[++i]));
        else args.push_back(a);
    }
    if (args.size() < 2) {
        cerr << "usage: fsim CIRCUIT good|fault|chain ... [--threads N]\n";
        return 2;
    }
    Circuit C;
    C.read(args[0]);
    const string& command = args[1];
    if (command == "good" && args.size() == 5) return command_good(C, args[2], args[3], args[4] == "transition");
    if (command == "fault" && args.size() == 6)
        return command_fault(C, args[2], args[3], args[4], args[5] == "transition");
    if (command == "chain" && args.size() == 5) return command_chain(C, args[2], args[3], args[4]);
    cerr << "fsim: bad command line\n";
    return 2;
}
