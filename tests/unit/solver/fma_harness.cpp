// FMA pipeline against fmaf

#include <cfenv>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <memory>
#include <random>

#include "Vmfit_fma.h"
#include "verilated.h"

namespace {

uint32_t bits_of(float x) {
    uint32_t u;
    std::memcpy(&u, &x, 4);
    return u;
}

float float_of(uint32_t u) {
    float x;
    std::memcpy(&x, &u, 4);
    return x;
}

float flush(float x) {
    return std::fpclassify(x) == FP_SUBNORMAL ? std::copysign(0.0f, x) : x;
}

uint32_t reference(uint32_t a, uint32_t b, uint32_t c) {
    float r = flush(std::fmaf(flush(float_of(a)), flush(float_of(b)), flush(float_of(c))));
    return bits_of(r);
}

bool same(uint32_t got, uint32_t want) {
    if (std::isnan(float_of(want))) return std::isnan(float_of(got));
    return got == want;
}

struct Triple {
    uint32_t a, b, c;
};

class Source {
public:
    explicit Source(uint64_t seed) : rng_(seed) {}

    uint32_t word() { return static_cast<uint32_t>(rng_()); }
    uint32_t below(uint32_t n) { return static_cast<uint32_t>(rng_() % n); }

    // Value with a random sign and fraction and an exponent field in [lo, hi]
    uint32_t value(uint32_t lo, uint32_t hi) {
        uint32_t e = lo + below(hi - lo + 1);
        return (word() & 0x80000000u) | (e << 23) | (word() & 0x7fffffu);
    }

    uint32_t special() {
        static const uint32_t table[] = {
            0x00000000u, 0x80000000u, 0x7f800000u, 0xff800000u, 0x7fc00000u, 0xffc00001u,
            0x7f800001u, 0x00000001u, 0x807fffffu, 0x00400000u, 0x00800000u, 0x80800000u,
            0x7f7fffffu, 0xff7fffffu, 0x3f800000u, 0xbf800000u, 0x3f000000u, 0x3fc00000u,
            0x4b400000u, 0x45800000u, 0x00ffffffu, 0x01000000u,
        };
        return table[below(sizeof(table) / sizeof(table[0]))];
    }

    Triple next() {
        Triple t{};
        switch (below(10)) {
        case 0:  // any bit pattern
            t = {word(), word(), word()};
            break;
        case 1:  // special classes mixed with ordinary values
            t = {below(2) ? special() : value(100, 154), below(2) ? special() : value(100, 154),
                 below(2) ? special() : value(90, 164)};
            break;
        case 2: {  // overlapping magnitudes
            uint32_t ea = 80 + below(100), eb = 80 + below(100);
            int ec = static_cast<int>(ea + eb) - 127 + static_cast<int>(below(60)) - 30;
            ec = ec < 1 ? 1 : (ec > 254 ? 254 : ec);
            t = {value(ea, ea), value(eb, eb), value(ec, ec)};
            break;
        }
        case 3: {  // massive cancellation against the rounded product
            t.a = value(60, 190);
            t.b = value(60, 190);
            float p = float_of(t.a) * float_of(t.b);
            uint32_t pc = bits_of(-p) + below(5) - 2;
            t.c = std::isfinite(p) ? pc : word();
            break;
        }
        case 4: {  // products near 2^-126, with small addends
            t.a = value(40, 90);
            double target = std::ldexp(1.0 + (static_cast<double>(below(2001)) - 1000.0) * 1e-7,
                                       -126);
            float b = static_cast<float>(target / std::fabs(static_cast<double>(float_of(t.a))));
            t.b = bits_of(b) ^ (word() & 0x80000000u) ^ (below(2) ? 0u : below(4));
            switch (below(4)) {
            case 0: t.c = word() & 0x80000000u; break;
            case 1: t.c = value(1, 3); break;
            case 2: t.c = below(2) ? 0x00800000u : 0x80800000u; break;
            default: t.c = word() & 0x807fffffu; break;  // subnormal addend
            }
            break;
        }
        case 5: {  // exact ties in the product: (1 + 2^-u)(1 + 2^-v) with u + v = 24
            uint32_t u = 1 + below(22);
            uint32_t v = 24 - u;
            uint32_t ea = 60 + below(130), eb = 60 + below(130);
            uint32_t fa = (1u << (23 - u)) | (below(2) ? (1u << 22) : 0u);
            uint32_t fb = (1u << (23 - v));
            t.a = (word() & 0x80000000u) | (ea << 23) | (u >= 1 && u <= 22 ? fa : 0u);
            t.b = (word() & 0x80000000u) | (eb << 23) | fb;
            t.c = below(2) ? (word() & 0x80000000u) : value(1, 40);
            break;
        }
        case 6: {  // addend half an ulp away from the product
            uint32_t ec = 60 + below(130);
            t.c = value(ec, ec);
            t.a = (word() & 0x80000000u) | ((ec - 24 - below(2)) << 23);
            t.b = below(2) ? 0x3f800000u : (0x3f800000u | (below(8) << 20));
            break;
        }
        case 7: {  // overflow and large results
            t = {value(180, 254), value(150, 254), value(200, 254)};
            break;
        }
        case 8: {  // solver-like operands: mul with -0, rounding constants
            t.a = value(100, 160);
            t.b = below(2) ? value(100, 160) : (below(2) ? 0x41800000u : 0x45800000u);
            t.c = below(2) ? 0x80000000u : (below(2) ? 0x3fc00000u : 0x4b400000u);
            break;
        }
        default:  // ordinary operands
            t = {value(64, 190), value(64, 190), value(1, 254)};
            break;
        }
        return t;
    }

private:
    std::mt19937_64 rng_;
};

}  // namespace

int main(int argc, char** argv) {
    uint64_t count = 1000000;
    uint64_t seed = 1;
    for (int i = 1; i < argc; i++) {
        if (!std::strncmp(argv[i], "+count=", 7)) count = std::strtoull(argv[i] + 7, nullptr, 10);
        if (!std::strncmp(argv[i], "+seed=", 6)) seed = std::strtoull(argv[i] + 6, nullptr, 10);
    }

    auto context = std::make_unique<VerilatedContext>();
    auto dut = std::make_unique<Vmfit_fma>(context.get());
    Source source(seed);
    std::deque<Triple> queue;

    auto tick = [&]() {
        dut->clk = 0;
        dut->eval();
        dut->clk = 1;
        dut->eval();
    };

    dut->scan_en = 0;
    dut->in_valid = 0;
    dut->rst = 1;
    for (int i = 0; i < 4; i++) tick();
    dut->rst = 0;

    uint64_t cycle = 0, sent = 0, checked = 0, failures = 0;
    uint32_t tag = 0;
    std::deque<uint32_t> tags;
    while (checked < count) {
        // Leave an idle cycle now and then to exercise the stage gates
        bool issue = sent < count && (cycle++ % 97) != 13;
        Triple t{};
        if (issue) {
            t = source.next();
            dut->in_a = t.a;
            dut->in_b = t.b;
            dut->in_c = t.c;
            dut->in_tag = tag;
            queue.push_back(t);
            tags.push_back(tag);
            tag = (tag + 1) & 0x7f;
            sent++;
        }
        dut->in_valid = issue;

        dut->clk = 0;
        dut->eval();
        if (dut->out_valid) {
            Triple want = queue.front();
            queue.pop_front();
            uint32_t want_tag = tags.front();
            tags.pop_front();
            uint32_t expect = reference(want.a, want.b, want.c);
            if (!same(dut->out_result, expect) || dut->out_tag != want_tag) {
                if (failures < 20) {
                    std::printf("MISMATCH a=%08x b=%08x c=%08x got %08x want %08x tag %u/%u\n",
                                want.a, want.b, want.c, dut->out_result, expect, dut->out_tag,
                                want_tag);
                }
                failures++;
            }
            checked++;
            if (checked % 250000 == 0) {
                std::printf("fma: %llu operations checked, %llu mismatches\n",
                            static_cast<unsigned long long>(checked),
                            static_cast<unsigned long long>(failures));
                std::fflush(stdout);
            }
        }
        dut->clk = 1;
        dut->eval();
    }
    dut->final();
    std::printf("fma: seed %llu, %llu operations, %llu mismatches\n",
                static_cast<unsigned long long>(seed), static_cast<unsigned long long>(checked),
                static_cast<unsigned long long>(failures));
    return failures == 0 ? 0 : 1;
}
