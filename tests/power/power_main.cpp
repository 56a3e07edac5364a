#include <cstdio>
#include <memory>
#include <string>

#include "Vpower_window_tb.h"
#include "verilated.h"
#include "verilated_vcd_c.h"

int main(int argc, char** argv) {
    const auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const auto top = std::make_unique<Vpower_window_tb>(context.get(), "");

    const std::string argument = context->commandArgsPlusMatch("vcd=");
    if (argument.empty()) {
        std::fprintf(stderr, "power_sim: no +vcd=FILE given\n");
        return 2;
    }
    const std::string vcd_file = argument.substr(std::string("+vcd=").size());

    // TRACE
    // Values are dumped only while the bench's window is open. The closing time stamp is dumped
    // too, so that the file spans exactly the window.
    VerilatedVcdC trace;
    top->trace(&trace, 99);
    bool tracing = false;
    bool traced = false;
    while (!context->gotFinish()) {
        top->eval();
        if (top->window_open && !traced) {
            if (!tracing) {
                trace.open(vcd_file.c_str());
                tracing = true;
            }
            trace.dump(context->time());
        } else if (tracing) {
            trace.dump(context->time());
            trace.close();
            tracing = false;
            traced = true;
        }
        if (context->gotFinish())
            break;
        if (!top->eventsPending()) {
            std::fprintf(stderr, "power_sim: no events left before $finish\n");
            return 3;
        }
        context->time(top->nextTimeSlot());
    }

    if (tracing)
        trace.close();
    top->final();
    if (!traced) {
        std::fprintf(stderr, "power_sim: the power window did not close before $finish\n");
        return 4;
    }
    return 0;
}
