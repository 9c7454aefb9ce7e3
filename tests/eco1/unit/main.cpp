// Clock driver for the unit testbench
#include <cstdio>
#include <memory>
#include "Vrmsc_cdc_tb.h"
#include "verilated.h"

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    auto top = std::make_unique<Vrmsc_cdc_tb>(context.get());

    // Drive clk at 909 ps and hclk at 1,876 ps, 300 ps apart, in ps
    const uint64_t limit = 80000000000ULL;
    uint64_t next_clk = 455;
    uint64_t next_hclk = 300;
    top->clk = 0;
    top->hclk = 0;
    top->eval();
    while (!context->gotFinish()) {
        uint64_t now = next_clk < next_hclk ? next_clk : next_hclk;
        context->time(now);
        if (now == next_clk) {
            top->clk = !top->clk;
            next_clk += top->clk ? 454 : 455;
        }
        if (now == next_hclk) {
            top->hclk = !top->hclk;
            next_hclk += 938;
        }
        top->eval();
        if (now > limit) {
            std::printf("UNIT FAIL: watchdog at %llu ps\n", static_cast<unsigned long long>(now));
            break;
        }
    }
    top->final();
    return 0;
}
