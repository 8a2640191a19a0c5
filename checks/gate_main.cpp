// Simulation loop for the gate-level harness, with SAIF files opened and closed from the harness
#include "Vgate_top.h"
#include "verilated.h"
#include "verilated_saif_c.h"

#include <cstdio>
#include <string>

static VerilatedContext* context = nullptr;
static Vgate_top* top = nullptr;
static VerilatedSaifC* activity = nullptr;
static std::string open_request;
static bool close_request = false;

// The harness asks from inside eval, and the loop acts between time slots.
extern "C" void activity_open(const char* path) { open_request = path; }
extern "C" void activity_close() { close_request = true; }

static void close_activity() {
    activity->dump(context->time());
    activity->close();
    delete activity;
    activity = nullptr;
}

// Only the netlist and its cells' pins are recorded, since the testbench's arrays would swamp the file.
static void open_activity(const std::string& path) {
    activity = new VerilatedSaifC;
    activity->dumpvars(2, "TOP.gate_top.bench.dut");
    top->trace(activity, 99);
    activity->open(path.c_str());
    if (!activity->isOpen()) {
        std::fprintf(stderr, "HARNESS ERROR: cannot write %s\n", path.c_str());
        std::exit(1);
    }
}

int main(int argc, char** argv) {
    context = new VerilatedContext;
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    top = new Vgate_top{context};

    while (!context->gotFinish()) {
        top->eval();
        if (close_request && activity) close_activity();
        close_request = false;
        if (!open_request.empty() && !activity) open_activity(open_request);
        open_request.clear();
        if (activity) activity->dump(context->time());
        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }

    if (activity) close_activity();
    top->final();
    delete top;
    delete context;
    return 0;
}
