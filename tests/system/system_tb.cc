// Accelerator memories, input vectors and the scoreboard of the system testbench
#include "ar_ref.h"

#include <chrono>
#include <cinttypes>
#include <cstdio>
#include <cstdlib>
#include <map>
#include <memory>
#include <vector>

namespace {

constexpr int max_nodes = 16;

// Bytes served to read requests and bytes written into destinations, over all
// nodes, for the progress lines of long runs
long long bytes_served = 0;
long long bytes_written = 0;

struct Region {
    int collective;
    int coll_seq;
    bool source;
    bool retired = false;
    uint64_t base;
    uint64_t length;
    std::vector<uint64_t> words;
    std::vector<uint8_t> writes;
    int64_t first_ps = -1;
    int64_t last_ps = -1;
};

struct Collective {
    int coll_seq;
    ar::Fmt fmt;
    ar::Op op;
    unsigned seg_bytes;
    unsigned ring_mask;
    bool rd;
    uint64_t length;
    int special_rate;
    std::vector<std::vector<uint8_t>> inputs;
    std::vector<uint8_t> expected;
    std::vector<uint8_t> part_of_byte;
    bool computed = false;
};

int node_count = max_nodes;
uint64_t run_seed = 1;
std::map<int, std::unique_ptr<Collective>> collectives;
std::vector<std::unique_ptr<Region>> regions[max_nodes];
int next_collective = 1;
std::map<int, uint64_t> streams;
std::chrono::steady_clock::time_point wall_start = std::chrono::steady_clock::now();

uint64_t splitmix(uint64_t& state)
{
    uint64_t z = (state += 0x9E3779B97F4A7C15ull);
    z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ull;
    z = (z ^ (z >> 27)) * 0x94D049BB133111EBull;
    return z ^ (z >> 31);
}

uint64_t next_random(int stream)
{
    auto found = streams.find(stream);
    if (found == streams.end()) {
        uint64_t state = run_seed * 0xD1B54A32D192ED03ull + static_cast<uint64_t>(stream);
        splitmix(state);
        found = streams.emplace(stream, state).first;
    }
    return splitmix(found->second);
}

// One element of the format: mostly finite values of moderate size, so that a
// sum of sixteen keeps its rounding visible, and now and then a special value.
uint32_t draw_element(ar::Fmt fmt, int special_rate, uint64_t& state)
{
    const uint64_t r = splitmix(state);
    const bool special = static_cast<int>(r & 0xFFFF) < special_rate;
    const uint32_t pick = static_cast<uint32_t>(r >> 16);
    const uint32_t sign = static_cast<uint32_t>((r >> 63) & 1);
    switch (fmt) {
    case ar::Fmt::int32:
        return static_cast<uint32_t>(r >> 32);
    case ar::Fmt::fp32: {
        static const uint32_t specials[] = {0x00000000, 0x80000000, 0x7F800000, 0xFF800000,
                                            0x7FC00000, 0x7FA00001, 0xFFC12345, 0x00000001,
                                            0x807FFFFF, 0x7F7FFFFF, 0x00800000, 0x33800000};
        if (special)
            return specials[pick % (sizeof specials / sizeof specials[0])];
        const uint32_t exponent = 107 + (pick >> 23) % 41;
        return (sign << 31) | (exponent << 23) | (pick & 0x7FFFFF);
    }
    case ar::Fmt::bf16: {
        static const uint32_t specials[] = {0x0000, 0x8000, 0x7F80, 0xFF80, 0x7FC0, 0x7F81,
                                            0xFFC1, 0x0001, 0x807F, 0x7F7F, 0x3B80};
        if (special)
            return specials[pick % (sizeof specials / sizeof specials[0])];
        const uint32_t exponent = 107 + (pick >> 7) % 41;
        return (sign << 15) | (exponent << 7) | (pick & 0x7F);
    }
    case ar::Fmt::fp16: {
        static const uint32_t specials[] = {0x0000, 0x8000, 0x7C00, 0xFC00, 0x7E00, 0x7C01,
                                            0xFE01, 0x0001, 0x83FF, 0x7BFF, 0x1000};
        if (special)
            return specials[pick % (sizeof specials / sizeof specials[0])];
        const uint32_t exponent = 6 + (pick >> 10) % 19;
        return (sign << 15) | (exponent << 10) | (pick & 0x3FF);
    }
    }
    return 0;
}

Region* find_region(int node, uint64_t address)
{
    if (node < 0 || node >= max_nodes)
        return nullptr;
    for (auto& region : regions[node])
        if (address >= region->base && address < region->base + (region->length + 7) / 8 * 8)
            return region.get();
    return nullptr;
}

void compute(Collective& c)
{
    if (c.computed)
        return;
    c.expected = c.rd ? ar::allreduce_rd(c.inputs, c.fmt, c.op)
                      : ar::allreduce_ring(c.inputs, c.fmt, c.op, c.seg_bytes, c.ring_mask);
    c.part_of_byte.assign(c.length, 4);
    if (!c.rd && c.length != 0) {
        const unsigned size = ar::elem_bytes(c.fmt);
        for (const ar::Segment& segment : ar::cut(c.length, c.fmt, c.seg_bytes, c.ring_mask))
            for (uint64_t byte = segment.first_elem * size;
                 byte < (segment.first_elem + segment.elems) * size; byte++)
                c.part_of_byte[byte] = static_cast<uint8_t>(segment.ring);
    }
    c.computed = true;
}

}  // namespace

extern "C" {

void tb_configure(int nodes, long long seed)
{
    std::setvbuf(stdout, nullptr, _IOLBF, 0);
    wall_start = std::chrono::steady_clock::now();
    node_count = nodes;
    run_seed = static_cast<uint64_t>(seed);
    streams.clear();
}

long long tb_random(int stream)
{
    return static_cast<long long>(next_random(stream));
}

// A collective and its sixteen inputs. alg is the algorithm as the engine
// resolves it: 2 for recursive doubling, anything else for the rings.
int tb_collective_new(int coll_seq, int fmt, int op, int seg_bytes, int ring_mask, int alg,
                      long long length, int special_rate)
{
    auto c = std::make_unique<Collective>();
    c->coll_seq = coll_seq & 0xFF;
    c->fmt = static_cast<ar::Fmt>(fmt & 3);
    c->op = static_cast<ar::Op>(op & 3);
    c->seg_bytes = static_cast<unsigned>(seg_bytes);
    c->ring_mask = static_cast<unsigned>(ring_mask);
    c->rd = alg == 2;
    c->length = static_cast<uint64_t>(length);
    c->special_rate = special_rate;
    const unsigned size = ar::elem_bytes(c->fmt);
    const int id = next_collective++;
    uint64_t state = run_seed * 0x2545F4914F6CDD1Dull + static_cast<uint64_t>(id) * 0x10001ull;
    c->inputs.resize(max_nodes);
    for (int node = 0; node < max_nodes; node++) {
        c->inputs[node].resize(c->length);
        for (uint64_t byte = 0; byte + size <= c->length; byte += size) {
            const uint32_t value = draw_element(c->fmt, special_rate, state);
            for (unsigned k = 0; k < size; k++)
                c->inputs[node][byte + k] = static_cast<uint8_t>(value >> (8 * k));
        }
    }
    collectives[id] = std::move(c);
    return id;
}

// A source region holds the node's input, and the bytes after the vector in
// its last word hold noise that must never reach a result. A destination
// starts filled with a marker and counts the writes of each byte.
void tb_region_add(int coll, int node, int is_source, long long base, long long bytes)
{
    Collective& c = *collectives.at(coll);
    auto region = std::make_unique<Region>();
    region->collective = coll;
    region->coll_seq = c.coll_seq;
    region->source = is_source != 0;
    region->base = static_cast<uint64_t>(base);
    region->length = static_cast<uint64_t>(bytes);
    region->words.assign((region->length + 7) / 8, 0xA5A5A5A5A5A5A5A5ull);
    if (region->source) {
        uint64_t state = run_seed + static_cast<uint64_t>(coll) * 977 + static_cast<uint64_t>(node);
        for (uint64_t& word : region->words)
            word = splitmix(state);
        for (uint64_t byte = 0; byte < region->length; byte++) {
            uint64_t& word = region->words[byte / 8];
            const unsigned shift = 8 * (byte % 8);
            word = (word & ~(0xFFull << shift)) | (static_cast<uint64_t>(c.inputs[node][byte]) << shift);
        }
    } else {
        region->writes.assign(region->length, 0);
    }
    regions[node].push_back(std::move(region));
}

// The regions of a checked collective keep their address range, because read
// requests issued before its record may still be answered, but drop their data.
void tb_collective_free(int coll)
{
    for (auto& list : regions)
        for (auto& region : list)
            if (region->collective == coll) {
                region->retired = true;
                std::vector<uint64_t>().swap(region->words);
                std::vector<uint8_t>().swap(region->writes);
            }
    collectives.erase(coll);
}

// coll_seq of the source region holding the address, -1 outside every source
int tb_source_coll_seq(int node, long long address)
{
    Region* region = find_region(node, static_cast<uint64_t>(address));
    return region != nullptr && region->source ? region->coll_seq : -1;
}

// 0 on success, 1 outside every source region
int tb_mem_read(int node, long long address, long long time_ps, long long* data)
{
    Region* region = find_region(node, static_cast<uint64_t>(address));
    if (region == nullptr || !region->source) {
        *data = 0;
        return 1;
    }
    if (region->retired) {
        *data = 0;
        return 0;
    }
    if (region->first_ps < 0)
        region->first_ps = time_ps;
    region->last_ps = time_ps;
    bytes_served += 8;
    *data = static_cast<long long>(region->words[(static_cast<uint64_t>(address) - region->base) / 8]);
    return 0;
}

// 0 on success, bit 0 set when a byte falls outside every destination region,
// bit 1 when the region belongs to a collective other than the tag's. Bytes
// inside a destination are stored either way, so the result check still runs.
int tb_mem_write(int node, long long address, long long data, int bytes, int tag)
{
    Region* region = find_region(node, static_cast<uint64_t>(address));
    if (region == nullptr || region->source)
        return 1;
    int status = region->coll_seq != (tag & 0xFF) ? 2 : 0;
    if (region->retired)
        return status;
    const uint64_t offset = static_cast<uint64_t>(address) - region->base;
    uint64_t& word = region->words[offset / 8];
    for (int k = 0; k < bytes; k++) {
        if (offset + k >= region->length) {
            status |= 1;
            continue;
        }
        const unsigned shift = 8 * k;
        word = (word & ~(0xFFull << shift)) | (static_cast<uint64_t>(data) & (0xFFull << shift));
        if (region->writes[offset + k] < 255)
            region->writes[offset + k]++;
        bytes_written++;
    }
    return status;
}

// Compares the node's destination with the reference model over the bytes of
// the parts in ok_parts (bit p for ring p, bit 4 for recursive doubling), and
// checks that each of them was written exactly once. Returns the bytes in error.
int tb_check_result(int coll, int node, int ok_parts, int verbose)
{
    Collective& c = *collectives.at(coll);
    Region* region = nullptr;
    for (auto& candidate : regions[node])
        if (candidate->collective == coll && !candidate->source && !candidate->retired)
            region = candidate.get();
    if (region == nullptr) {
        std::printf("scoreboard: node %d has no destination for collective %d\n", node, coll);
        return 1;
    }
    compute(c);
    int bad = 0;
    int shown = 0;
    for (uint64_t byte = 0; byte < c.length; byte++) {
        if (((ok_parts >> c.part_of_byte[byte]) & 1) == 0)
            continue;
        const uint8_t got = static_cast<uint8_t>(region->words[byte / 8] >> (8 * (byte % 8)));
        const uint8_t writes = region->writes[byte];
        if (got == c.expected[byte] && writes == 1)
            continue;
        bad++;
        if (verbose && shown < 8) {
            const uint64_t first = byte & ~7ull;
            uint64_t expected = 0;
            for (unsigned k = 0; k < 8 && first + k < c.length; k++)
                expected |= static_cast<uint64_t>(c.expected[first + k]) << (8 * k);
            std::printf("scoreboard: node %d collective %d word %" PRIu64 " (byte %" PRIu64
                        ", part %u): got %016" PRIx64 ", expected %016" PRIx64 ", byte written %u times\n",
                        node, c.coll_seq, first / 8, byte, c.part_of_byte[byte],
                        region->words[first / 8], expected, writes);
            shown++;
            byte = first + 7;
        }
    }
    return bad;
}

// First and last input word of the node's source at the engine's pins, -1 if none
void tb_input_times(int coll, int node, long long* first_ps, long long* last_ps)
{
    *first_ps = -1;
    *last_ps = -1;
    for (auto& region : regions[node])
        if (region->collective == coll && region->source) {
            *first_ps = region->first_ps;
            *last_ps = region->last_ps;
        }
}

void tb_progress(long long* served, long long* written)
{
    *served = bytes_served;
    *written = bytes_written;
}

double tb_wall_seconds()
{
    return std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start).count();
}

void tb_exit(int status)
{
    std::fflush(stdout);
    std::fflush(stderr);
    std::_Exit(status);
}

}  // extern "C"
