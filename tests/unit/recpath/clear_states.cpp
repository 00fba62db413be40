// ----------------------------------------------------------------------------
// clear_states.cpp
// Every reachable state of the record FIFO clear
// ----------------------------------------------------------------------------
//
// The model follows rtl/dsu_rec_fifo.v register for register, with two
// entries and pointers of two bits. Edges of the two clocks interleave freely
// with at most two clk_px edges between clk_rec edges and never two clk_rec
// edges in a row, which holds for any phase of 12.5 ns against 20 ns. A
// synchronizer's first stage takes a bit that changed since the source's
// last edge either old or new. Resets fall between edges and rise on their
// own clock after at least two edges. Entries carry a marker (free, written,
// taken) that every write, take and release is checked against, and the
// lost count is compared with the records a clear discards.
//
//     clear_states HOLD_PX HOLD_REC        exit 0 when no check fails

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <string>
#include <unordered_map>
#include <vector>

typedef unsigned __int128 Key;

static const int POINTERS = 4;
static const int DEPTH = 2;
static int hold_px = 8;
static int hold_rec = 6;

static int to_gray(int value) { return value ^ (value >> 1); }
static int from_gray(int gray) { return gray ^ (gray >> 1); }

// ----------------------------------------------------------------------------
// State
// ----------------------------------------------------------------------------

#define FIELDS(X)                                                                                   \
    /* px side */                                                                                   \
    X(px_reset, 1) X(px_reset_sample, 1) X(px_reset_edges, 2) X(px_seen_1, 1) X(px_seen_2, 1)      \
    X(px_reset_pending, 1) X(px_request, 1) X(px_hold, 5) X(px_request_done, 1)                     \
    X(px_acknowledge, 1) X(px_acknowledge_pending, 1) X(write_pointer, 2) X(write_published, 2)     \
    X(rec_acknowledge_px_1, 1) X(rec_acknowledge_px_2, 1) X(rec_request_px_1, 1)                    \
    X(rec_request_px_2, 1) X(read_pointer_px_1, 2) X(read_pointer_px_2, 2)                          \
    /* rec side */                                                                                  \
    X(rec_reset, 1) X(rec_reset_sample, 1) X(rec_reset_edges, 2) X(rec_seen_1, 1) X(rec_seen_2, 1)  \
    X(rec_request, 1) X(rec_hold, 5) X(rec_request_done, 1) X(rec_acknowledge, 1)                   \
    X(rec_acknowledge_pending, 1) X(read_pointer, 2) X(read_held, 1) X(sending, 1)                  \
    X(px_request_rec_1, 1) X(px_request_rec_2, 1) X(px_acknowledge_rec_1, 1)                        \
    X(px_acknowledge_rec_2, 1) X(write_pointer_rec_1, 2) X(write_pointer_rec_2, 2)                  \
    /* entries and edge order */                                                                    \
    X(entry_0, 2) X(entry_1, 2) X(px_edges_since_rec, 2)                                            \
    /* changes since the source's last edge, with the old value */                                  \
    X(changed_px_request, 1) X(old_px_request, 1) X(changed_px_acknowledge, 1)                      \
    X(old_px_acknowledge, 1) X(changed_write_published, 1) X(old_write_published, 2)                \
    X(changed_px_reset, 1) X(changed_rec_request, 1) X(old_rec_request, 1)                          \
    X(changed_rec_acknowledge, 1) X(old_rec_acknowledge, 1) X(changed_read_pointer, 1)              \
    X(old_read_pointer, 2) X(changed_rec_reset, 1)

struct State {
#define DECLARE(name, bits) int name;
    FIELDS(DECLARE)
#undef DECLARE
};

enum { FREE = 0, WRITTEN = 1, TAKEN = 2 };

static Key pack(const State& state) {
    Key key = 0;
    int shift = 0;
#define PACK(name, bits) key |= ((Key)(state.name & ((1 << bits) - 1))) << shift; shift += bits;
    FIELDS(PACK)
#undef PACK
    return key;
}

static State unpack(Key key) {
    State state;
    int shift = 0;
#define UNPACK(name, bits) state.name = (int)((key >> shift) & ((1 << bits) - 1)); shift += bits;
    FIELDS(UNPACK)
#undef UNPACK
    return state;
}

struct KeyHash {
    size_t operator()(const Key& key) const {
        uint64_t low = (uint64_t)key;
        uint64_t high = (uint64_t)(key >> 64);
        return (low * 0x9E3779B97F4A7C15ULL) ^ (high * 0xC2B2AE3D27D4EB4FULL + (low >> 29));
    }
};

static std::string failure;

static void check(bool condition, const char* message) {
    if (!condition && failure.empty()) failure = message;
}

// Values a first stage can take: each changed bit old or new
static std::vector<int> first_stage(int changed, int old_value, int value, int bits) {
    std::vector<int> values;
    if (!changed || old_value == value) {
        values.push_back(value);
        return values;
    }
    for (int pick = 0; pick < (1 << bits); pick++) {
        int sample = 0;
        for (int bit = 0; bit < bits; bit++) {
            int source = (pick >> bit) & 1 ? old_value : value;
            sample |= ((source >> bit) & 1) << bit;
        }
        bool known = false;
        for (int seen : values) known |= (seen == sample);
        if (!known) values.push_back(sample);
    }
    return values;
}

// ----------------------------------------------------------------------------
// clk_px edge
// ----------------------------------------------------------------------------

static void px_edge(const State& now, int record_valid, bool settled, std::vector<State>& next_states) {
    State next = now;
    int entry[2] = {now.entry_0, now.entry_1};
    int restart = now.px_seen_2;
    int acknowledge_seen = now.rec_acknowledge_px_2;
    int request_seen = now.rec_request_px_2;
    int read_seen = from_gray(now.read_pointer_px_2);
    int holding = now.px_hold != 0;
    int live = !now.px_reset && now.px_reset_sample && !restart;

    if (now.px_reset && now.px_reset_edges < 2) next.px_reset_edges = now.px_reset_edges + 1;
    next.px_reset_sample = !now.px_reset;

    // Clears
    int clear_on_grant = !restart && !holding && !now.px_request_done && now.px_request && acknowledge_seen;
    int clear_on_request = !restart && !now.px_acknowledge_pending && !now.px_acknowledge && request_seen;
    int clear = clear_on_grant || clear_on_request;
    int occupancy = (now.write_pointer - read_seen + POINTERS) % POINTERS;
    if (clear_on_request && live && !now.px_reset_pending && !now.px_request) {
        int discarded = (entry[0] != FREE) + (entry[1] != FREE);
        check(occupancy == discarded, "lost count differs from the records discarded");
    }

    // Sequencer
    if (restart) {
        next.px_request = 1;
        next.px_hold = hold_px;
        next.px_request_done = 0;
        next.px_reset_pending = 1;
        next.px_acknowledge = 0;
        next.px_acknowledge_pending = 0;
    } else {
        if (holding) next.px_hold = now.px_hold - 1;
        if (now.px_request_done) {
            next.px_request = 0;
            next.px_request_done = 0;
            next.px_reset_pending = 0;
        } else if (clear_on_grant) {
            next.px_request_done = 1;
        }
        if (now.px_acknowledge_pending) {
            next.px_acknowledge = 1;
            next.px_acknowledge_pending = 0;
        } else if (clear_on_request) {
            next.px_acknowledge_pending = 1;
        } else if (!request_seen) {
            next.px_acknowledge = 0;
        }
    }

    // Pointers
    int running = live && !now.px_request && !now.px_request_done && !acknowledge_seen && !request_seen &&
                  !now.px_acknowledge && !now.px_acknowledge_pending;
    if (clear) {
        next.write_pointer = 0;
        next.write_published = 0;
        entry[0] = entry[1] = FREE;
    } else {
        if (running && record_valid && occupancy < DEPTH) {
            int index = now.write_pointer % DEPTH;
            check(entry[index] == FREE, "write into an entry that holds a record");
            entry[index] = WRITTEN;
            next.write_pointer = (now.write_pointer + 1) % POINTERS;
        }
        if (live && !now.px_request) next.write_published = now.write_pointer;
    }
    next.entry_0 = entry[0];
    next.entry_1 = entry[1];
    next.px_edges_since_rec = now.px_edges_since_rec + 1;

    next.changed_px_request = next.px_request != now.px_request;
    next.old_px_request = now.px_request;
    next.changed_px_acknowledge = next.px_acknowledge != now.px_acknowledge;
    next.old_px_acknowledge = now.px_acknowledge;
    next.changed_write_published = next.write_published != now.write_published;
    next.old_write_published = to_gray(now.write_published);

    // Synchronizers into clk_px
    std::vector<int> acknowledges = settled ? std::vector<int>{now.rec_acknowledge}
        : first_stage(now.changed_rec_acknowledge, now.old_rec_acknowledge, now.rec_acknowledge, 1);
    std::vector<int> requests = settled ? std::vector<int>{now.rec_request}
        : first_stage(now.changed_rec_request, now.old_rec_request, now.rec_request, 1);
    std::vector<int> pointers = settled ? std::vector<int>{to_gray(now.read_pointer)}
        : first_stage(now.changed_read_pointer, now.old_read_pointer, to_gray(now.read_pointer), 2);
    std::vector<int> resets = settled ? std::vector<int>{now.px_reset}
        : first_stage(now.changed_px_reset, 0, now.px_reset, 1);
    for (int acknowledge : acknowledges)
        for (int request : requests)
            for (int pointer : pointers)
                for (int reset : resets) {
                    State state = next;
                    state.rec_acknowledge_px_2 = now.rec_acknowledge_px_1;
                    state.rec_acknowledge_px_1 = acknowledge;
                    state.rec_request_px_2 = now.rec_request_px_1;
                    state.rec_request_px_1 = request;
                    state.read_pointer_px_2 = now.read_pointer_px_1;
                    state.read_pointer_px_1 = pointer;
                    state.px_seen_2 = now.px_seen_1;
                    state.px_seen_1 = reset;
                    state.changed_rec_acknowledge = 0;
                    state.old_rec_acknowledge = 0;
                    state.changed_rec_request = 0;
                    state.old_rec_request = 0;
                    state.changed_read_pointer = 0;
                    state.old_read_pointer = 0;
                    state.changed_px_reset = 0;
                    next_states.push_back(state);
                }
}

// ----------------------------------------------------------------------------
// clk_rec edge
// ----------------------------------------------------------------------------

static void rec_edge(const State& now, int ready, bool settled, std::vector<State>& next_states) {
    State next = now;
    int entry[2] = {now.entry_0, now.entry_1};
    int restart = now.rec_seen_2;
    int request_seen = now.px_request_rec_2;
    int acknowledge_seen = now.px_acknowledge_rec_2;
    int write_seen = from_gray(now.write_pointer_rec_2);
    int holding = now.rec_hold != 0;
    int live = !now.rec_reset && now.rec_reset_sample && !restart;

    if (now.rec_reset && now.rec_reset_edges < 2) next.rec_reset_edges = now.rec_reset_edges + 1;
    next.rec_reset_sample = !now.rec_reset;

    // Clears
    int clear_on_grant = !restart && !holding && !now.rec_request_done && now.rec_request && acknowledge_seen;
    int clear_on_request = !restart && !now.rec_acknowledge_pending && !now.rec_acknowledge && request_seen;
    int clear = clear_on_grant || clear_on_request;

    // Sequencer
    if (restart) {
        next.rec_request = 1;
        next.rec_hold = hold_rec;
        next.rec_request_done = 0;
        next.rec_acknowledge = 0;
        next.rec_acknowledge_pending = 0;
    } else {
        if (holding) next.rec_hold = now.rec_hold - 1;
        if (now.rec_request_done) {
            next.rec_request = 0;
            next.rec_request_done = 0;
        } else if (clear_on_grant) {
            next.rec_request_done = 1;
        }
        if (now.rec_acknowledge_pending) {
            next.rec_acknowledge = 1;
            next.rec_acknowledge_pending = 0;
        } else if (clear_on_request) {
            next.rec_acknowledge_pending = 1;
        } else if (!request_seen) {
            next.rec_acknowledge = 0;
        }
    }

    // Transmitter and read pointer; the third beat is a transfer with rec_tready
    int running = live && !now.rec_request && !now.rec_request_done && !acknowledge_seen && !request_seen &&
                  !now.rec_acknowledge && !now.rec_acknowledge_pending;
    int done = now.sending && ready;
    int accept = !now.sending || done;
    int load = (now.read_pointer + now.read_held) % POINTERS;
    int take = running && accept && load != write_seen;
    int release = done && now.read_held && running;
    if (clear) {
        next.read_pointer = 0;
        next.read_held = 0;
    } else {
        if (release) next.read_pointer = (now.read_pointer + 1) % POINTERS;
        if (take) next.read_held = 1;
        else if (done) next.read_held = 0;
    }
    if (take) {
        check(entry[load % DEPTH] == WRITTEN, "take of an entry that holds no unsent record");
        entry[load % DEPTH] = TAKEN;
    }
    if (release) {
        check(entry[now.read_pointer % DEPTH] == TAKEN, "release of an entry that was not taken");
        entry[now.read_pointer % DEPTH] = FREE;
    }
    next.sending = take || (now.sending && !done);
    next.entry_0 = entry[0];
    next.entry_1 = entry[1];
    next.px_edges_since_rec = 0;

    next.changed_rec_request = next.rec_request != now.rec_request;
    next.old_rec_request = now.rec_request;
    next.changed_rec_acknowledge = next.rec_acknowledge != now.rec_acknowledge;
    next.old_rec_acknowledge = now.rec_acknowledge;
    next.changed_read_pointer = next.read_pointer != now.read_pointer;
    next.old_read_pointer = to_gray(now.read_pointer);

    // Synchronizers into clk_rec
    std::vector<int> requests = settled ? std::vector<int>{now.px_request}
        : first_stage(now.changed_px_request, now.old_px_request, now.px_request, 1);
    std::vector<int> acknowledges = settled ? std::vector<int>{now.px_acknowledge}
        : first_stage(now.changed_px_acknowledge, now.old_px_acknowledge, now.px_acknowledge, 1);
    std::vector<int> pointers = settled ? std::vector<int>{to_gray(now.write_published)}
        : first_stage(now.changed_write_published, now.old_write_published, to_gray(now.write_published), 2);
    std::vector<int> resets = settled ? std::vector<int>{now.rec_reset}
        : first_stage(now.changed_rec_reset, 0, now.rec_reset, 1);
    for (int request : requests)
        for (int acknowledge : acknowledges)
            for (int pointer : pointers)
                for (int reset : resets) {
                    State state = next;
                    state.px_request_rec_2 = now.px_request_rec_1;
                    state.px_request_rec_1 = request;
                    state.px_acknowledge_rec_2 = now.px_acknowledge_rec_1;
                    state.px_acknowledge_rec_1 = acknowledge;
                    state.write_pointer_rec_2 = now.write_pointer_rec_1;
                    state.write_pointer_rec_1 = pointer;
                    state.rec_seen_2 = now.rec_seen_1;
                    state.rec_seen_1 = reset;
                    state.changed_px_request = 0;
                    state.old_px_request = 0;
                    state.changed_px_acknowledge = 0;
                    state.old_px_acknowledge = 0;
                    state.changed_write_published = 0;
                    state.old_write_published = 0;
                    state.changed_rec_reset = 0;
                    next_states.push_back(state);
                }
}

// ----------------------------------------------------------------------------
// Steps
// ----------------------------------------------------------------------------

static void steps(const State& now, std::vector<State>& next_states) {
    for (int traffic = 0; traffic < 2; traffic++) {
        if (now.px_edges_since_rec < 2) px_edge(now, traffic, false, next_states);
        if (now.px_edges_since_rec >= 1) rec_edge(now, traffic, false, next_states);
    }

    State next = now;
    if (!now.px_reset) {
        next.px_reset = 1;
        next.px_reset_edges = 0;
        next.changed_px_reset = 1;
        next_states.push_back(next);
    } else if (now.px_reset_edges >= 2) {
        next.px_reset = 0;
        next.changed_px_reset = 0;
        next_states.push_back(next);
    }

    // A clk_rec reset clears the transmitter at once
    next = now;
    if (!now.rec_reset) {
        next.rec_reset = 1;
        next.rec_reset_edges = 0;
        next.sending = 0;
        next.changed_rec_reset = 1;
        next_states.push_back(next);
    } else if (now.rec_reset_edges >= 2) {
        next.rec_reset = 0;
        next.changed_rec_reset = 0;
        next_states.push_back(next);
    }
}

static bool idle(const State& state) {
    return !(state.px_reset || state.rec_reset || state.px_seen_1 || state.px_seen_2 || state.rec_seen_1 ||
             state.rec_seen_2 || state.px_request || state.px_request_done || state.px_acknowledge ||
             state.px_acknowledge_pending || state.rec_request || state.rec_request_done || state.rec_acknowledge ||
             state.rec_acknowledge_pending || state.rec_acknowledge_px_2 || state.rec_request_px_2 ||
             state.px_request_rec_2 || state.px_acknowledge_rec_2 || !state.px_reset_sample ||
             !state.rec_reset_sample);
}

static void show(const State& state) {
    printf("  px reset %d seen %d request %d hold %d done %d acknowledge %d pending %d write %d published %d"
           " | seen: acknowledge %d request %d read %d\n",
           state.px_reset, state.px_seen_2, state.px_request, state.px_hold, state.px_request_done,
           state.px_acknowledge, state.px_acknowledge_pending, state.write_pointer, state.write_published,
           state.rec_acknowledge_px_2, state.rec_request_px_2, from_gray(state.read_pointer_px_2));
    printf("  rec reset %d seen %d request %d hold %d done %d acknowledge %d pending %d read %d held %d sending %d"
           " | seen: request %d acknowledge %d write %d | entries %d %d\n",
           state.rec_reset, state.rec_seen_2, state.rec_request, state.rec_hold, state.rec_request_done,
           state.rec_acknowledge, state.rec_acknowledge_pending, state.read_pointer, state.read_held,
           state.sending, state.px_request_rec_2, state.px_acknowledge_rec_2,
           from_gray(state.write_pointer_rec_2), state.entry_0, state.entry_1);
}

// ----------------------------------------------------------------------------
// Search
// ----------------------------------------------------------------------------

int main(int argc, char** argv) {
    if (argc != 3) {
        fprintf(stderr, "usage: clear_states HOLD_PX HOLD_REC\n");
        return 2;
    }
    hold_px = atoi(argv[1]);
    hold_rec = atoi(argv[2]);

    std::unordered_map<Key, uint32_t, KeyHash> index;
    std::vector<Key> states;
    std::vector<uint32_t> parent;
    index.reserve(1u << 26);

    // Power-up: both resets low, every handshake register and pointer at any value
    for (int flags = 0; flags < 256; flags++)
        for (int write = 0; write < POINTERS; write++)
            for (int read = 0; read < POINTERS; read++) {
                State state = {};
                state.px_reset = 1;
                state.rec_reset = 1;
                state.px_seen_1 = state.px_seen_2 = 1;
                state.rec_seen_1 = state.rec_seen_2 = 1;
                state.px_reset_pending = 1;
                state.px_edges_since_rec = 1;
                state.px_request = flags & 1;
                state.px_request_done = flags >> 1 & 1;
                state.px_acknowledge = flags >> 2 & 1;
                state.px_acknowledge_pending = flags >> 3 & 1;
                state.rec_request = flags >> 4 & 1;
                state.rec_request_done = flags >> 5 & 1;
                state.rec_acknowledge = flags >> 6 & 1;
                state.rec_acknowledge_pending = flags >> 7 & 1;
                state.write_pointer = state.write_published = write;
                state.read_pointer = read;
                state.rec_acknowledge_px_1 = state.rec_acknowledge_px_2 = state.rec_acknowledge;
                state.rec_request_px_1 = state.rec_request_px_2 = state.rec_request;
                state.read_pointer_px_1 = state.read_pointer_px_2 = to_gray(read);
                state.px_request_rec_1 = state.px_request_rec_2 = state.px_request;
                state.px_acknowledge_rec_1 = state.px_acknowledge_rec_2 = state.px_acknowledge;
                state.write_pointer_rec_1 = state.write_pointer_rec_2 = to_gray(write);
                Key key = pack(state);
                if (index.emplace(key, (uint32_t)states.size()).second) {
                    states.push_back(key);
                    parent.push_back(UINT32_MAX);
                }
            }

    std::vector<State> next_states;
    for (uint64_t position = 0; position < states.size(); position++) {
        State state = unpack(states[position]);
        next_states.clear();
        steps(state, next_states);
        if (!failure.empty()) {
            printf("FAIL hold %d %d: %s\n", hold_px, hold_rec, failure.c_str());
            std::vector<uint32_t> path;
            for (uint32_t step = (uint32_t)position; step != UINT32_MAX; step = parent[step]) path.push_back(step);
            printf("%zu steps from power-up, the last 12:\n", path.size());
            for (size_t step = path.size() > 12 ? 12 : path.size(); step > 0; step--) show(unpack(states[path[step - 1]]));
            return 1;
        }
        for (const State& next : next_states) {
            Key key = pack(next);
            if (index.emplace(key, (uint32_t)states.size()).second) {
                states.push_back(key);
                parent.push_back((uint32_t)position);
            }
        }
    }

    // No deadlock: with no traffic and settled synchronizers, alternate edges
    // lead every state out of reset back to both sides running
    uint64_t stuck = 0;
    int longest = 0;
    std::vector<State> single;
    for (uint64_t position = 0; position < states.size(); position++) {
        State state = unpack(states[position]);
        if (state.px_reset || state.rec_reset) continue;
        int count = 0;
        while (!idle(state) && count < 600) {
            single.clear();
            if (state.px_edges_since_rec >= 2 || (state.px_edges_since_rec >= 1 && count % 3 == 2))
                rec_edge(state, 0, true, single);
            else
                px_edge(state, 0, true, single);
            state = single[0];
            count++;
        }
        if (!idle(state)) stuck++;
        if (count > longest) longest = count;
    }
    if (stuck) {
        printf("FAIL hold %d %d: %llu states do not return to running\n", hold_px, hold_rec, (unsigned long long)stuck);
        return 1;
    }
    printf("PASS hold %d %d: %zu states, every one returns to running within %d edges\n",
           hold_px, hold_rec, states.size(), longest);
    return 0;
}
