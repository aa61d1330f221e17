# Icarus build of a bench of vrf_top

# compile the package first, then every other RTL file, the macro model and the bench
icarus_build() {
  local top=$1
  local bench=$2
  local image=$3
  local files=(rtl/vrf_pkg.sv)
  for file in rtl/*.sv; do
    [ "$file" = rtl/vrf_pkg.sv ] || files+=("$file")
  done
  files+=(tb/models/fakeregfile_64x64.sv "$bench")
  echo "compiling ${#files[@]} files with $(iverilog -V 2>&1 | head -n 1)"
  iverilog -g2012 -I tb -o "$image" -s "$top" "${files[@]}"
}
