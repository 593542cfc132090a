// ============================================================================
// mac_tb.cpp
// Verilator bench of one envelope FIR multiply-accumulate lane (hrg_mac)
// ============================================================================
// Part 1 drives every sample against every coefficient byte and compares the
// two partial-product registers with sample * signed(high byte) and
// sample * unsigned(low byte); they must be exact in 24 signed bits, which the
// stage-B proof assumes. Part 2 runs random accumulations of 1 to 80 products
// and compares the accumulator with a 36-bit wrapping reference.
#include "Vhrg_mac.h"
#include "Vhrg_mac___024root.h"
#include <cstdint>
#include <cstdio>
#include <random>

static int64_t wrap36(int64_t v) {
  v &= (int64_t(1) << 36) - 1;
  return (v ^ (int64_t(1) << 35)) - (int64_t(1) << 35);
}

int main() {
  Vhrg_mac m;
  auto tick = [&]() { m.clk = 1; m.eval(); m.clk = 0; m.eval(); };
  m.clk = 0; m.rst_n = 0; m.in_valid = 0; m.in_first = 0; m.eval();
  m.rst_n = 1; m.eval();

  long bad = 0, products = 0;
  int32_t hist_s[2] = {0, 0}, hist_c[2] = {0, 0};
  for (int32_t c = 0; c < 256; c++) {
    for (int32_t k = 0; k < 65536 + 2; k++) {
      int32_t s = k < 65536 ? k - 32768 : 0;
      int32_t coef = (c << 8) | (c ^ 0x5a);
      m.in_valid = 1; m.in_first = 1; m.in_sample = uint16_t(s); m.in_coef = uint16_t(coef);
      tick();
      hist_s[1] = hist_s[0]; hist_s[0] = s;
      hist_c[1] = hist_c[0]; hist_c[0] = coef;
      if (k >= 2) {
        int32_t ph = int32_t(uint32_t(m.rootp->hrg_mac__DOT__product_high) << 8) >> 8;
        int32_t pl = int32_t(uint32_t(m.rootp->hrg_mac__DOT__product_low) << 8) >> 8;
        int32_t eh = hist_s[1] * int32_t(int8_t(hist_c[1] >> 8));
        int32_t el = hist_s[1] * (hist_c[1] & 0xff);
        products++;
        if (ph != eh || pl != el) {
          if (bad++ < 5) printf("PRODUCT MISMATCH sample %d coef %04x: high %d (%d) low %d (%d)\n",
                                hist_s[1], hist_c[1], ph, eh, pl, el);
        }
      }
    }
  }

  // Random accumulations, three cycles from operands to the accumulator
  std::mt19937_64 rng(20261222);
  long sums = 0, acc_bad = 0;
  int64_t ref = 0;
  struct Op { bool valid, first; int64_t prod; } pipe[3] = {};
  for (long cycle = 0; cycle < 4000000; cycle++) {
    bool valid = (rng() % 8) != 0;
    bool first = valid && (rng() % 40) == 0;
    int16_t s = int16_t(rng()), c = int16_t(rng());
    if (rng() % 16 == 0) s = (rng() & 1) ? int16_t(-32768) : int16_t(32767);
    if (rng() % 16 == 0) c = (rng() & 1) ? int16_t(-32768) : int16_t(32767);
    m.in_valid = valid; m.in_first = first; m.in_sample = uint16_t(s); m.in_coef = uint16_t(c);
    tick();
    pipe[2] = pipe[1]; pipe[1] = pipe[0]; pipe[0] = {valid, first, int64_t(s) * int64_t(c)};
    if (pipe[2].valid) {
      ref = wrap36(pipe[2].first ? pipe[2].prod : ref + pipe[2].prod);
      sums++;
      int64_t got = wrap36(int64_t(m.acc));
      if (got != ref) {
        if (acc_bad++ < 5) printf("ACC MISMATCH cycle %ld: %lld, expected %lld\n", cycle, (long long)got, (long long)ref);
        ref = got;
      }
    }
  }
  printf("%ld partial products with %ld mismatches, %ld accumulations with %ld mismatches\n",
         products, bad, sums, acc_bad);
  bool pass = bad == 0 && acc_bad == 0 && products == 256L * 65536 && sums > 3000000;
  printf(pass ? "MAC PASS\n" : "MAC FAIL\n");
  return pass ? 0 : 1;
}
