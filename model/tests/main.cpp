// Model unit tests
#include "runner.h"

int main(int argc, char** argv) {
    return runner::run(argc > 1 ? argv[1] : nullptr);
}
