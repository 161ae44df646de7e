`verilator_config

// The wrapper is not traced, and a module that it holds once would be inlined into it and lose
// its trace too. The bench and the design keep scopes of their own.
no_inline -module "kempten_am_tb"
no_inline -module "kempten_am"
