library (tiny_fast) {
  cell ("tiny") {
  }
}
