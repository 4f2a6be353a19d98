library (tiny_slow) {
  cell ("tiny") {
  }
}
