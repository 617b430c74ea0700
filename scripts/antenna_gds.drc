# ----------------------------------------------------------------------
# antenna_gds.drc                 Process antenna rule on a whole GDS
# ----------------------------------------------------------------------

# ======================================================================
# Input and outputs
# ======================================================================
$input  || raise("antenna_gds: no input given (-rd input=FILE)")
$report || raise("antenna_gds: no report given (-rd report=FILE.lyrdb)")
summary_file = $summary || $report.sub(/\.lyrdb$/, "") + ".txt"

# A failed run must leave no result behind that a later step could read
# as a pass.
[$report, summary_file].each { |file| File.delete(file) if File.exist?(file) }

File.readable?($input) || raise("antenna_gds: cannot read #{$input}")
source($input, $topcell)
deep
threads(($threads || "1").to_i)

run_start = Time.now
log("antenna_gds: #{$input}, top cell #{source.cell_name}, #{threads} threads")

# ======================================================================
# Layers
# ======================================================================
# Pin shapes (datatype 16) count as metal of their layer. Labels are
# left out because input() would carry them as small marker polygons.
poly  = polygons("66/20")
diff  = polygons("65/20")
licon = polygons("66/44")
li1   = polygons("67/20", "67/16")
mcon  = polygons("67/44")
met1  = polygons("68/20", "68/16")
via   = polygons("68/44")
met2  = polygons("69/20", "69/16")
via2  = polygons("69/44")
met3  = polygons("70/20", "70/16")
via3  = polygons("70/44")
met4  = polygons("71/20", "71/16")
via4  = polygons("71/44")
met5  = polygons("72/20", "72/16")

gate = poly & diff
gate.is_empty? && raise("antenna_gds: no gates (poly over diffusion) in #{$input}")

# Every diffusion piece with a contact is larger than the 0.0225 um2
# knee of the limit tables. Smaller pieces are left out of the diffusion
# area, which can only lower a net's limit.
DIFFUSION_KNEE = 0.0225
diffusion = (diff - poly).with_area(DIFFUSION_KNEE, nil)

# ======================================================================
# Limits
# ======================================================================
# ANTENNADIFFSIDEAREARATIO (routing) and ANTENNADIFFAREARATIO (cut) of
# the technology LEF, as (diffusion area um2, ratio) points
METAL_LIMIT = [[0, 400.0], [0.0125, 400.0], [0.0225, 2609.0],  [22.5, 11600.0]]
LI1_LIMIT   = [[0, 75.0],  [0.0125, 75.0],  [0.0225, 85.125],  [22.5, 10200.0]]
MCON_LIMIT  = [[0, 3.0],   [0.0125, 3.0],   [0.0225, 3.405],   [22.5, 408.0]]
VIA_LIMIT   = [[0, 6.0],   [0.0125, 6.0],   [0.0225, 6.81],    [22.5, 816.0]]

# Each table is checked with three antenna_check calls, and a net fails
# when any of them fails:
#   no diffusion    first ratio, nets with diffusion skipped
#   diffusion       line through the knee and the last point, its slope
#                   rounded down
#   cap             last ratio, which also holds beyond the last point
# No counted diffusion area lies between 0 and the knee, so the table's
# steep segment there is never used.
def limit_calls(table)
  knee_area, knee_ratio = table[2]
  last_area, last_ratio = table[3]
  DIFFUSION_KNEE == knee_area || raise("antenna_gds: limit table knee is not at #{DIFFUSION_KNEE} um2")
  slope = ((last_ratio - knee_ratio) / (last_area - knee_area) * 1000).floor / 1000.0
  { "none" => table[0][1], "base" => knee_ratio - slope * knee_area, "slope" => slope, "cap" => last_ratio }
end

# ======================================================================
# Check per layer
# ======================================================================
# Each check sees the connectivity made so far, so a layer is measured
# on the pieces joined through it and the layers below it, and a
# diffusion counts from the layer that joins it into the piece.
violations = []
checked = []
dbu = source.layout.dbu

def label_values(text)
  values = {}
  text.scan(/(\w+): \(?([-0-9.e+]+)\)?/) { |name, value| values[name] = value.to_f }
  values
end

def layer_check(name, gate, measure, table, diffusion, violations, checked, dbu)
  start = Time.now
  limits = limit_calls(table)
  # Empty text layers under names that no GDS layer can carry
  labels = %w(none base cap).map { |call| labels("antenna_#{name}_#{call}") }
  errors = antenna_check(gate, measure, limits["none"], diffusion, labels[0])
  errors += antenna_check(gate, measure, limits["base"], [diffusion, limits["slope"]], labels[1])
  errors += antenna_check(gate, measure, limits["cap"], labels[2])

  # One line per net and placement, under the lowest limit that applied
  found = {}
  labels.each do |layer|
    layer.data.each do |text|
      values = label_values(text.string)
      limit = values["max_ratio_eff"] || values["max_ratio"]
      key = [text.x, text.y, values["ratio"].round(3)]
      line = found[key] ||= { "layer" => name, "ratio" => values["ratio"], "limit" => limit,
                              "x" => text.x * dbu, "y" => text.y * dbu,
                              "gate" => values["agate"], "diffusion" => 0.0 }
      line["limit"] = [line["limit"], limit].min
      line["diffusion"] = [line["diffusion"], values["adiodes"] || 0.0].max
    end
  end
  violations.concat(found.values.sort_by { |line| [line["x"], line["y"]] })
  checked << [name, errors, found.size]
  log(format("antenna_gds: %-5s %6d violations  %.1f s", name, found.size, Time.now - start))
end

# ---- li1 -------------------------------------------------------------
connect(gate, poly)
connect(poly, licon)
connect(diffusion, licon)
connect(licon, li1)
layer_check("li1", gate, perimeter_only(li1, 0.1), LI1_LIMIT, diffusion, violations, checked, dbu)

# ---- mcon and met1 ---------------------------------------------------
connect(li1, mcon)
layer_check("mcon", gate, area_only(mcon), MCON_LIMIT, diffusion, violations, checked, dbu)
connect(mcon, met1)
layer_check("met1", gate, perimeter_only(met1, 0.35), METAL_LIMIT, diffusion, violations, checked, dbu)

# ---- via and met2 ----------------------------------------------------
connect(met1, via)
layer_check("via", gate, area_only(via), VIA_LIMIT, diffusion, violations, checked, dbu)
connect(via, met2)
layer_check("met2", gate, perimeter_only(met2, 0.35), METAL_LIMIT, diffusion, violations, checked, dbu)

# ---- via2 and met3 ---------------------------------------------------
connect(met2, via2)
layer_check("via2", gate, area_only(via2), VIA_LIMIT, diffusion, violations, checked, dbu)
connect(via2, met3)
layer_check("met3", gate, perimeter_only(met3, 0.8), METAL_LIMIT, diffusion, violations, checked, dbu)

# ---- via3 and met4 ---------------------------------------------------
connect(met3, via3)
layer_check("via3", gate, area_only(via3), VIA_LIMIT, diffusion, violations, checked, dbu)
connect(via3, met4)
layer_check("met4", gate, perimeter_only(met4, 0.8), METAL_LIMIT, diffusion, violations, checked, dbu)

# ---- via4 and met5 ---------------------------------------------------
connect(met4, via4)
layer_check("via4", gate, area_only(via4), VIA_LIMIT, diffusion, violations, checked, dbu)
connect(via4, met5)
layer_check("met5", gate, perimeter_only(met5, 1.2), METAL_LIMIT, diffusion, violations, checked, dbu)

# ======================================================================
# Report database and summary
# ======================================================================
database = RBA::ReportDatabase.new("antenna_gds")
database.original_file = $input
database.top_cell_name = source.cell_name
top = database.create_cell(source.cell_name)
marker = 0.5

checked.each do |name, errors, count|
  category = database.create_category(name)
  category.description = "#{name} ratio over the technology LEF's limit"
  violations.select { |line| line["layer"] == name }.each do |line|
    item = database.create_item(top.rdb_id, category.rdb_id)
    item.add_value(format("ratio %.2f limit %.2f gate %.4f um2 diffusion %.4f um2",
                          line["ratio"], line["limit"], line["gate"], line["diffusion"]))
    item.add_value(RBA::DBox.new(line["x"] - marker, line["y"] - marker, line["x"] + marker, line["y"] + marker))
  end
  if count > 0
    shapes = database.create_category(category, "shapes")
    shapes.description = "#{name} of the failing nets"
    database.create_items(top.rdb_id, shapes.rdb_id, RBA::CplxTrans.new(dbu), errors.data)
  end
end
database.save($report)

File.open(summary_file, "w") do |summary|
  violations.each do |line|
    summary.puts(format("%-5s ratio %10.2f  limit %9.2f  at %10.3f %10.3f",
                        line["layer"], line["ratio"], line["limit"], line["x"], line["y"]))
  end
  summary.puts("antenna violations: #{violations.size}")
end

log(format("antenna_gds: %d violations in %.1f s", violations.size, Time.now - run_start))
violations.empty? || exit(1)
