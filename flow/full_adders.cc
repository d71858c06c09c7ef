// Full adders as the kit's full adder cell (Yosys pass map_full_adders)
//
// The kit's full adder has inverted outputs only: CON is the inverted carry
// and SN the inverted sum. With every input inverted it gives the true carry
// and sum instead, since both functions are self-dual. Each adder therefore
// takes one of two forms, and an inverter is needed only where an adder reads
// another adder's output in the form that the other did not make. The pass
// chooses the forms so that few such inverters remain, then replaces every
// $fa bit by one cell. Inverters next to other logic are left to ABC.

#include "kernel/yosys.h"
#include "kernel/sigtools.h"
#include "kernel/celltypes.h"

USING_YOSYS_NAMESPACE
PRIVATE_NAMESPACE_BEGIN

struct MapFullAddersPass : public Pass {
	MapFullAddersPass() : Pass("map_full_adders", "map $fa cells to a full adder cell with inverted outputs") {}

	void help() override
	{
		log("\n");
		log("    map_full_adders -cell <celltype> [selection]\n");
		log("\n");
		log("Replaces each bit of every $fa cell by one cell of the given type, whose\n");
		log("pins are A, B and CI in and CON and SN out, with CON = !carry and SN = !sum.\n");
		log("Each adder reads either true or inverted inputs, chosen for the fewest\n");
		log("inverters between adders.\n");
		log("\n");
	}

	// One adder bit. Form 0 reads true inputs and makes inverted outputs;
	// form 1 reads inverted inputs and makes true outputs.
	struct Adder {
		SigBit input[3];
		SigBit output[2];
		int form = 0;
	};

	// What reads one signal: adders, and readers that need the true value
	// (flops, ports and cells other than generic gates). Generic gates
	// take either polarity, since ABC folds the inverter into them.
	struct Readers {
		std::vector<int> adders;
		bool needs_true = false;
	};

	void execute(std::vector<std::string> args, RTLIL::Design *design) override
	{
		IdString cell_type;
		size_t argidx;
		for (argidx = 1; argidx < args.size(); argidx++) {
			if (args[argidx] == "-cell" && argidx + 1 < args.size()) {
				cell_type = RTLIL::escape_id(args[++argidx]);
				continue;
			}
			break;
		}
		extra_args(args, argidx, design);
		if (cell_type.empty())
			log_cmd_error("map_full_adders needs -cell\n");

		log_header(design, "Mapping full adders to %s.\n", log_id(cell_type));
		CellTypes cell_types(design);

		for (auto module : design->selected_modules()) {
			SigMap sigmap(module);
			std::vector<Adder> adders;
			std::vector<Cell *> replaced;
			for (auto cell : module->selected_cells()) {
				if (cell->type != ID($fa))
					continue;
				SigSpec a = sigmap(cell->getPort(ID::A));
				SigSpec b = sigmap(cell->getPort(ID::B));
				SigSpec c = sigmap(cell->getPort(ID::C));
				SigSpec x = sigmap(cell->getPort(ID::X));
				SigSpec y = sigmap(cell->getPort(ID::Y));
				for (int i = 0; i < GetSize(a); i++) {
					Adder adder;
					adder.input[0] = a[i];
					adder.input[1] = b[i];
					adder.input[2] = c[i];
					adder.output[0] = x[i];
					adder.output[1] = y[i];
					adders.push_back(adder);
				}
				replaced.push_back(cell);
			}
			if (adders.empty())
				continue;

			// Drivers and readers of every signal
			dict<SigBit, int> adder_of;
			for (int i = 0; i < GetSize(adders); i++)
				for (auto &bit : adders[i].output)
					adder_of[bit] = i;
			dict<SigBit, Cell *> driver;
			dict<SigBit, Readers> readers;
			pool<Cell *> replaced_cells(replaced.begin(), replaced.end());
			for (auto cell : module->cells()) {
				if (replaced_cells.count(cell))
					continue;
				bool gate = cell->type.begins_with("$_") && !RTLIL::builtin_ff_cell_types().count(cell->type);
				for (auto &conn : cell->connections()) {
					bool is_output = cell_types.cell_output(cell->type, conn.first);
					for (auto bit : sigmap(conn.second)) {
						if (bit.wire == nullptr)
							continue;
						if (is_output)
							driver[bit] = cell;
						else if (!gate)
							readers[bit].needs_true = true;
					}
				}
			}
			for (auto wire : module->wires()) {
				if (!wire->port_output && !wire->get_bool_attribute(ID::keep))
					continue;
				for (auto bit : sigmap(wire))
					readers[bit].needs_true = true;
			}
			for (int i = 0; i < GetSize(adders); i++)
				for (auto &bit : adders[i].input)
					readers[bit].adders.push_back(i);

			// Kinds of source other than an adder. A flop gives its inverse
			// for free, since the kit's flop has QN only; a generic gate takes
			// the inverter in; a port, a memory or another cell does not.
			enum { SOURCE_ADDER, SOURCE_GATE, SOURCE_FLOP, SOURCE_OPAQUE };
			auto source_kind = [&](SigBit bit) {
				if (bit.wire == nullptr)
					return SOURCE_GATE;
				if (adder_of.count(bit))
					return SOURCE_ADDER;
				auto drive = driver.find(bit);
				if (drive == driver.end())
					return SOURCE_OPAQUE;
				if (RTLIL::builtin_ff_cell_types().count(drive->second->type))
					return SOURCE_FLOP;
				return drive->second->type.begins_with("$_") ? SOURCE_GATE : SOURCE_OPAQUE;
			};

			// Inverters that one signal needs for the forms chosen: one if a
			// reader needs the polarity that its source does not give
			auto signal_cost = [&](SigBit bit) {
				auto found = readers.find(bit);
				if (found == readers.end())
					return 0;
				auto &reading = found->second;
				bool true_wanted = reading.needs_true;
				bool inverse_wanted = false;
				for (int reader : reading.adders) {
					if (adders[reader].form == 0)
						true_wanted = true;
					else
						inverse_wanted = true;
				}
				switch (source_kind(bit)) {
				case SOURCE_ADDER:
					if (adders[adder_of.at(bit)].form == 0)
						return true_wanted ? 1 : 0;
					return inverse_wanted ? 1 : 0;
				case SOURCE_FLOP: {
					// The inverter on Q stays for the readers that need Q
					// anyway, so only an adder alone costs it
					bool adder_only = true_wanted && !reading.needs_true;
					return adder_only ? 1 : 0;
				}
				case SOURCE_OPAQUE:
					return inverse_wanted ? 1 : 0;
				default:
					return 0;
				}
			};

			auto local_cost = [&](int index) {
				pool<SigBit> signals;
				for (auto &bit : adders[index].input)
					signals.insert(bit);
				for (auto &bit : adders[index].output)
					signals.insert(bit);
				int cost = 0;
				for (auto &bit : signals)
					cost += signal_cost(bit);
				return cost;
			};

			// Forms: improve one adder at a time while the count falls
			int total = 0;
			pool<SigBit> all_signals;
			for (auto &adder : adders) {
				for (auto &bit : adder.input)
					all_signals.insert(bit);
				for (auto &bit : adder.output)
					all_signals.insert(bit);
			}
			for (auto &bit : all_signals)
				total += signal_cost(bit);
			int start_total = total;
			for (int sweep = 0; sweep < 20; sweep++) {
				int changed = 0;
				for (int i = 0; i < GetSize(adders); i++) {
					int before = local_cost(i);
					adders[i].form ^= 1;
					int after = local_cost(i);
					if (after < before) {
						total += after - before;
						changed++;
					} else {
						adders[i].form ^= 1;
					}
				}
				if (changed == 0)
					break;
			}

			// Cells: outputs first, so that every inverted output is known
			dict<SigBit, SigBit> inverted_of;
			std::vector<Cell *> cells;
			for (auto &adder : adders) {
				Cell *cell = module->addCell(NEW_ID, cell_type);
				cells.push_back(cell);
				IdString pins[2] = {ID(CON), ID(SN)};
				for (int k = 0; k < 2; k++) {
					SigBit bit = adder.output[k];
					if (adder.form == 1) {
						cell->setPort(pins[k], bit);
					} else {
						Wire *raw = module->addWire(NEW_ID);
						cell->setPort(pins[k], raw);
						module->addNotGate(NEW_ID, raw, bit);
						inverted_of[bit] = raw;
					}
				}
			}
			for (auto cell : replaced)
				module->remove(cell);

			int inverters = 0;
			for (int i = 0; i < GetSize(adders); i++) {
				auto &adder = adders[i];
				IdString pins[3] = {ID::A, ID::B, ID(CI)};
				for (int k = 0; k < 3; k++) {
					SigBit bit = adder.input[k];
					if (adder.form == 0) {
						cells[i]->setPort(pins[k], bit);
						continue;
					}
					if (bit.wire == nullptr) {
						cells[i]->setPort(pins[k], bit.data == State::S1 ? State::S0 : State::S1);
						continue;
					}
					auto known = inverted_of.find(bit);
					if (known == inverted_of.end()) {
						Wire *inverse = module->addWire(NEW_ID);
						module->addNotGate(NEW_ID, bit, inverse);
						known = inverted_of.insert({bit, inverse}).first;
						inverters++;
					}
					cells[i]->setPort(pins[k], known->second);
				}
			}

			log("%s: %d full adders, %d in the inverted-input form, %d inverters expected between them (%d before the search)\n",
			    log_id(module), GetSize(adders),
			    (int)std::count_if(adders.begin(), adders.end(), [](const Adder &adder) { return adder.form == 1; }),
			    total, start_total);
		}
	}
} MapFullAddersPass;

PRIVATE_NAMESPACE_END
