"""SAT model of one fault: good and faulty copies of its cone in dual-rail three-valued logic."""

from pysat.solvers import Solver

from model import CONST0, CONST1, GATE, XSRC


class Cnf:
    def __init__(self):
        self.clauses = []
        self.count = 1
        self.clauses.append([1])
        self.true = 1

    def new(self):
        self.count += 1
        return self.count

    def pair(self):
        one, zero = self.new(), self.new()
        self.clauses.append([-one, -zero])
        return one, zero

    def constant(self, value):
        return (self.true, -self.true) if value else (-self.true, self.true)

    def unknown(self):
        return (-self.true, -self.true)


def encode_gate(cnf, gate_type, inputs, output):
    """Rails of output from the rails of inputs, exactly as the three-valued simulation computes them."""
    clauses = cnf.clauses
    any_terms = []
    every_terms = []
    for cube in gate_type.cover:
        true_literals = [inputs[index][1] if negative else inputs[index][0] for index, negative in cube]
        false_literals = [inputs[index][0] if negative else inputs[index][1] for index, negative in cube]
        if len(cube) == 1:
            any_terms.append(true_literals[0])
            every_terms.append(false_literals[0])
            continue
        term = cnf.new()
        for literal in true_literals:
            clauses.append([-term, literal])
        clauses.append([term] + [-literal for literal in true_literals])
        blocked = cnf.new()
        clauses.append([-blocked] + false_literals)
        for literal in false_literals:
            clauses.append([blocked, -literal])
        any_terms.append(term)
        every_terms.append(blocked)
    some, every = (output[1], output[0]) if gate_type.inverted else (output[0], output[1])
    clauses.append([-some] + any_terms)
    for term in any_terms:
        clauses.append([some, -term])
    clauses.append([every] + [-term for term in every_terms])
    for term in every_terms:
        clauses.append([-every, term])


class Problem:
    """One fault's SAT problem in the real model or with ideal access.

    Real model: scan states and (stuck-at) reset ports are free and may stay X, which marks them as don't-care.
    X sources stay X. Ideal access: X sources are free too, and macro inputs, output ports and non-scan flop
    data are observed as well as every scan flop."""

    def __init__(self, context, injections, value, transition, ideal, observe=None, release=False, limit=None):
        self.context = context
        model = context.model
        self.model = model
        self.transition = transition
        self.ideal = ideal
        self.cnf = Cnf()
        self.state = {}
        self.launched = {}
        self.resets = {}
        self.domain_vars = {}
        self.free_x = {}
        self.observed = []
        self.rails = [{}, {}]
        self.injections = injections
        self.value = value
        self.empty = False
        self.only = None if observe is None else set(observe)
        self.release = release
        self.limit = limit
        self.total_observe = 0
        self.released = {}
        self.structure = context.structures[transition]
        self.control = context.control_bits[transition]
        self._build()

    # sources

    def _source(self, frame, node):
        model = self.model
        cnf = self.cnf
        kind = model.kind[node]
        if self.release and (model.category[node] == "test_mode" or model.name[node] == "scan_en"
                             or model.name[node].startswith("scan_in") or model.name[node] in self.context.reset_index):
            if node not in self.released:
                self.released[node] = cnf.pair()
            return self.released[node]
        if kind == CONST0:
            return cnf.constant(0)
        if kind == CONST1:
            return cnf.constant(1)
        if kind == XSRC or (kind == GATE and model.capture_x[node]):
            if not self.ideal:
                return cnf.unknown()
            if node not in self.free_x:
                self.free_x[node] = cnf.pair()
            return self.free_x[node]
        flop = self.context.flop_of_state.get(node)
        if flop is not None:
            if frame == 1 and self.ideal:
                if flop not in self.launched:
                    self.launched[flop] = cnf.pair()
                return self.launched[flop]
            if frame == 1 and model.flop_domain[flop] == 0:
                return self.rails[0][model.flop_ns[flop]]
            if flop not in self.state:
                self.state[flop] = cnf.pair()
            return self.state[flop]
        port = model.name[node]
        if port in self.context.reset_index:
            if self.transition:
                return cnf.constant(1)
            index = self.context.reset_index[port]
            if index not in self.resets:
                self.resets[index] = cnf.pair()
            return self.resets[index]
        return cnf.constant(0)

    def _good(self, frame, nodes):
        model = self.model
        rails = self.rails[frame]
        last = frame == 1 and not self.ideal
        constant = self.structure.constant_last if last else self.structure.constant
        sources = self.structure.sources_last if last else self.structure.sources
        for node in nodes:
            if model.kind[node] != GATE or model.capture_x[node]:
                rails[node] = self._source(frame, node)
                continue
            if constant[node] is not None and not self.release:
                rails[node] = self.cnf.constant(constant[node])
                continue
            if not self.ideal and not sources[node] & self.control:
                rails[node] = self.cnf.unknown()
                continue
            output = self.cnf.pair()
            encode_gate(self.cnf, self.model.types[model.gate_type[node]], [rails[i] for i in model.inputs[node]], output)
            rails[node] = output

    def _build(self):
        context = self.context
        model = self.model
        cnf = self.cnf
        fanout = model.fanout
        inputs = model.inputs
        sites = sorted({node for _, node, _ in self.injections})

        # fanout cone of the fault and the observe points in it
        cone = set(sites)
        stack = list(sites)
        while stack:
            node = stack.pop()
            for target in fanout[node]:
                if target not in cone:
                    cone.add(target)
                    stack.append(target)
        observe = []
        for node in cone:
            flop = context.flop_of_ns.get(node)
            if flop is not None:
                if self.ideal or not self.transition or model.flop_domain[flop] == 0:
                    observe.append(node)
            elif self.ideal and node in context.sink_nodes:
                observe.append(node)
        if self.only is not None:
            observe = [node for node in observe if node in self.only]
        observe.sort()
        self.total_observe = len(observe)
        if self.limit:
            observe = observe[:self.limit]
        if not observe:
            self.empty = True
            return

        # faulty nodes that reach an observe point
        useful = set(observe)
        for node in sorted(cone, reverse=True):
            if node in useful:
                continue
            if any(target in useful for target in fanout[node]):
                useful.add(node)
        faulty_nodes = sorted(useful)

        # good cone of the last frame: fanin of the observe points and of the site
        roots = set(observe)
        for what, node, position in self.injections:
            roots.add(inputs[node][position] if what == "P" else node)
        last = self._fanin(roots)
        if self.transition:
            first_roots = set()
            for node in last:
                flop = context.flop_of_state.get(node)
                if flop is not None and model.flop_domain[flop] == 0 and not self.ideal:
                    first_roots.add(model.flop_ns[flop])
            for what, node, position in self.injections:
                first_roots.add(inputs[node][position] if what == "P" else node)
            self._good(0, sorted(self._fanin(first_roots)))
            self._good(1, sorted(last))
            good = self.rails[1]
        else:
            self._good(0, sorted(last))
            good = self.rails[0]

        # activation of a transition in the launch frame
        if self.transition:
            what, node, position = self.injections[0]
            site = inputs[node][position] if what == "P" else node
            one, zero = self.rails[0][site]
            cnf.clauses.append([zero if self.value == 0 else one])

        # faulty copy
        stuck = cnf.constant(self.value)
        stems = {node for what, node, _ in self.injections if what == "S"}
        pins = {}
        for what, node, position in self.injections:
            if what in "PK":
                pins.setdefault(node, set()).add(position)
        faulty = {}
        for node in faulty_nodes:
            if node in stems:
                faulty[node] = stuck
                continue
            if model.kind[node] != GATE or model.capture_x[node]:
                faulty[node] = good[node]
                continue
            fanin = []
            for position, source in enumerate(inputs[node]):
                if position in pins.get(node, ()):
                    fanin.append(stuck)
                else:
                    fanin.append(faulty.get(source, good.get(source)))
            output = cnf.pair()
            encode_gate(cnf, model.types[model.gate_type[node]], fanin, output)
            faulty[node] = output

        # a binary difference at an observe point
        differences = []
        for node in observe:
            good_one, good_zero = good[node]
            faulty_one, faulty_zero = faulty[node]
            seen = cnf.new()
            rise, fall = cnf.new(), cnf.new()
            cnf.clauses += [[-seen, rise, fall], [-rise, good_one], [-rise, faulty_zero],
                            [-fall, good_zero], [-fall, faulty_one]]
            differences.append(seen)
            flop = context.flop_of_ns.get(node)
            if not self.ideal and not self.transition:
                domain = model.flop_domain[flop]
                if domain not in self.domain_vars:
                    self.domain_vars[domain] = cnf.new()
                cnf.clauses.append([-seen, self.domain_vars[domain]])
            self.observed.append((node, seen))
        cnf.clauses.append(differences)
        domains = sorted(self.domain_vars.values())
        for index, first in enumerate(domains):
            for second in domains[index + 1:]:
                cnf.clauses.append([-first, -second])

    def _fanin(self, roots):
        inputs = self.model.inputs
        seen = set(roots)
        stack = list(roots)
        while stack:
            node = stack.pop()
            for source in inputs[node]:
                if source not in seen:
                    seen.add(source)
                    stack.append(source)
        return seen

    # solving

    def solver(self):
        solver = Solver(name="minisat22", bootstrap_with=self.cnf.clauses)
        phases = []
        free = list(self.state.values()) + list(self.launched.values()) + list(self.resets.values())
        for one, zero in free + list(self.free_x.values()):
            phases += [-one, -zero]
        solver.set_phases(phases)
        return solver

    def assumptions(self, pattern):
        literals = []
        for flop, (one, zero) in self.state.items():
            bit = pattern["state"].get(flop)
            if bit is not None:
                literals.append(one if bit else zero)
        for index, (one, zero) in self.resets.items():
            bit = pattern["resets"].get(index)
            if bit is not None:
                literals.append(one if bit else zero)
        if self.domain_vars:
            if pattern["domain"] not in self.domain_vars:
                return None
            for domain, variable in self.domain_vars.items():
                literals.append(variable if domain == pattern["domain"] else -variable)
        return literals

    def cube(self, solution):
        values = set(literal for literal in solution if literal > 0)
        state = {}
        for flop, (one, zero) in self.state.items():
            if one in values:
                state[flop] = 1
            elif zero in values:
                state[flop] = 0
        resets = {}
        for index, (one, zero) in self.resets.items():
            if one in values:
                resets[index] = 1
            elif zero in values:
                resets[index] = 0
        domain = 0
        for candidate, variable in self.domain_vars.items():
            if variable in values:
                domain = candidate
        return state, resets, domain

    def used_x(self, solution):
        values = set(literal for literal in solution if literal > 0)
        return [node for node, (one, zero) in self.free_x.items() if one in values or zero in values]

    def seen_at(self, solution):
        values = set(literal for literal in solution if literal > 0)
        return [node for node, seen in self.observed if seen in values]
